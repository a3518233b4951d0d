===========
Release 1.1
===========

Release 1.1 is the second hand-off of the beat-interference canceller
``bic_top``, the block that cleans the equalized spectra of both sidebands
of a twin-SSB receiver in three cancellation passes. It is one hard block
on ASAP7 at 1.47 GHz (0.680 ns), 530.928 x 332.910 um, with sixteen hard
lane tiles ``bic_tile``, ten SRAM macros and the APB registers inside it.
The integration notes describe how the chip places, clocks, resets, tests
and powers it.

The release is commit ce7651b. **Both levels pass the sign-off command at
its normal bars, and both fail its release bars.** The tile's own
testbench catches 10 of the 20 mutants of the control draw, under a bar of
14, and the top fails its release only because the tile's does. Release
1.1 is therefore not signed off at the release bars. The reasons are given
under What is open.

Changes from release 1.0
========================

Release 1.0 was commit f971b51. Release 1.1 has the same RTL, constraints,
repair settings and layouts, with one change to the layout: the power
straps and pins of each level's pin layer end at the die's edges, so the
top's M9 power pins no longer reach 9 nm past its north and south edges.
Each level's DEF is otherwise the same as in 1.0, and every sign-off
figure came out the same. ``make handoff-check`` now also compares every
LEF shape and the GDS of each level with the outline. Two more changes
were tried and taken back, because the top then failed: the tile's timing
views for the top written from sign-off's parasitics, and rows kept off
the top's north and south edges. The run record "Whole runs of commit
ce7651b" describes both.

Runs
====

Each run started from a clean checkout of commit ce7651b, on 15 cores,
with six threads for the layout and six jobs for the sign-off command.
``make signoff`` and ``make release`` ran side by side in two checkouts.
Both built the same layouts (the DEF of each level has the same checksum).
``make handoff`` and ``make handoff-check`` ran in the first checkout after
its runs.

==============================  ===============================  ============
run                             verdict                          wall time
==============================  ===============================  ============
``make signoff``                every step ran                   2 h 08 min
``tile-ce7651b``                SIGNOFF PASS                     453 s
``top-ce7651b``                 SIGNOFF PASS                     5,663 s
``make release``                failed steps (exit 2)            2 h 10 min
``tile-release-ce7651b``        SIGNOFF FAIL: mutants            450 s
``top-release-ce7651b``         SIGNOFF FAIL: levels             5,819 s
``make handoff``                20 views and the manifest        156 s
``make handoff-check``          fails (listed below)             265 s
==============================  ===============================  ============

Each ``make`` includes the layout of both levels from synthesis (742 s),
and ``make signoff`` and ``make release`` also the idle power runs and the
own checks, which passed in both. The release runs' record checks passed:
they compare with the committed record of the plain runs of f971b51, and
the figures did not move.

Targets and results
===================

=================================  =====================  =====================================
target                             limit                  result
=================================  =====================  =====================================
clock                              0.680 ns at SS         met at both levels
throughput, cycles per pair        13.7 Gb/s, 96 cycles   13.73 Gb/s, 96 cycles
pass latency                       at most 112 cycles     99 cycles
setup slack, tile and top, SS      at least 0             +16.9 ps and +6.2 ps
hold slack, tile and top, FF       at least 0             +4.3 ps and +4.9 ps
static drop, tile and top          0.3% and 2.2%          0.205% and 1.009%
outline, tile and top              5,830 and 176,800 um2  5,829.7 and 176,751 um2
insertion and skew, both levels    650 ps and 120 ps      450.7 ps and 110.7 ps
power, full load and idle          idle at most 15%       295.63 and 21.18 mW (7.17%)
flops behind a clock gate          at least 95%           97.91%
SLVT share                         at most 32%            19.33%
mutants, normal bars, tile         26/30, 14/20           29/30, 18/20
mutants, normal bars, top          26/30, 14/20           30/30, 14/20
mutants, release bars, tile        26/30, 14/20           26/30, 10/20 (missed)
mutants, release bars, top         26/30, 14/20           30/30, 14/20
=================================  =====================  =====================================

Every figure comes from the runs above. Insertion, skew, the idle ratio,
the gated flops and the SLVT share come from the own checks of ``make
signoff``, and the integration notes split the power by part.

What is open
============

- The tile's control mutants at the release bars: 10 of 20 by its own
  testbench, under a bar of 14. Each survivor opens a tile clock gate
  outside its cycles. Our traces show no difference at the tile's pins in
  any cycle that the specification defines, while the command's search
  finds one from unconstrained inputs. The verification document lists
  each survivor with its reason. The top's release run fails on
  ``levels`` because of the tile, and passes every other check.
- The GDS of both levels reaches up to 23 nm past the outline where rows
  run up to the die's edge: the top's north and south edges and the
  tile's north edge. The top's LEF lies inside its outline. Keeping the
  rows off those edges left the top 157 ps short of setup, and was taken
  back.
- The top's hand-off models read the reset inputs' setup 36 to 56 ps
  better than its layout. Every other port agrees within 3.9 ps.
- The top's closure depends on the placement of the input beat registers'
  loads: both changes that were taken back moved it by tens of ps.
- The tile's timing views for the top come from the layout tool's
  extraction, which reads the tile's clock-to-output 1 to 4 ps slower at
  FF than sign-off's parasitics; the paths from the tile outputs keep
  16 ps of hold either way.
- The top's control mutants are caught at exactly their bar, 14 of 20.
- The memories have typical timing views only, so paths through them are
  estimates, and their GDS cells are empty.
- The repair on the routed layout aims 9 and 8 ps high for the gap
  between the layout tool's extraction and sign-off's.
- The flat setup slack over both levels is +2.4 ps at SS.
- DRC runs on the windows that the command draws, not on the whole top.

The README keeps the full list of open items and weaknesses.
