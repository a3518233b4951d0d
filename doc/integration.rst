=================
Integration notes
=================

The canceller is delivered as one hard block, ``bic_top``, 530.9 x 333.4
um, with sixteen instances of the hard lane tile ``bic_tile``, 60.48 x
96.39 um, inside it.
Chip integration places ``bic_top`` between the equalizer on its west side
and the demapper on its east side, feeds it ``clk`` and ``pclk`` from the
south, and powers it through the bumps above its M9 mesh. The ports and
registers are specified in the interface document and the floorplan in
the specification.

Hand-off views
==============

===========  ===========================  ====================================
view         level                        content
===========  ===========================  ====================================
GDS          ``bic_tile``, ``bic_top``    the top's GDS has the tile merged in
                                          and stands alone
LEF          ``bic_tile``                 abstract with pins on the
                                          strip-facing edge and M6 power pins
Liberty      ``bic_tile``                 SS (0.63 V, 100 C), TT (0.70 V,
                                          25 C) and FF (0.77 V, 0 C)
SDC          ``bic_tile``, ``bic_top``    one set for each mode, ``func``
                                          and ``shift``
netlist      ``bic_tile``, ``bic_top``    routed, with scan chains stitched
SPEF         ``bic_tile``, ``bic_top``    extracted from the routed layout
===========  ===========================  ====================================

Each view is built by the Makefile from the level's routed layout. The
tile's GDS, LEF and Liberty views come from its routed and extracted layout
of run tile-02c430e. The top has no recorded routed layout yet, so its
views are pending. The SRAM macros have typical views only. Timing through them is derated by 10% either way at
every corner, and any figure that rests on those views is an estimate.

The tile in the top
===================

The top holds one tile for each lane, at a pitch of 65.23 um with a
9.94 um channel at the center. Lanes 0 to 7 form the north row,
west to east, in R0, and lanes 8 to 15 the south row, west to east, in MX,
so tile ``i`` faces tile ``i + 8`` across the strip. All 410 signal pins of
a tile sit on its strip-facing edge, which is the south edge of the tile's
own view, on M5 and M3 in turn and in the order of the tile's port table.
Mirroring keeps that order, so the pins of the two tiles in a column line
up.

The top drives the tile's ``cfg_lane`` with the tile's lane index as a
constant. The tile's ``clk`` comes from a branch of the top's trunk and its
``rst_n`` from the strip's reset pipeline, already synchronized. Its four
scan chains are stitched into the top's chains. The tile is powered only
through its M6 straps, on which the top's M7 straps land.

Clocks and resets
=================

``clk`` (0.680 ns) and ``pclk`` (10 ns) are asynchronous to each other and
both enter on the south edge at the center channel. Inside the block the
insertion delay from the ``clk`` pin to any register is at most 650 ps and
the skew over all registers of both levels at most 120 ps. The chip's
clock tree should deliver ``clk`` to the equalizer's and demapper's
registers at the same mean arrival as this block's registers, because the
port budgets below assume it. Inside the tile the mean clock arrival is
156.9 ps at the slow corner with 9.3 ps of skew (run tile-02c430e). The
block's insertion delay and skew are pending until the top is routed.

``rst_n`` and ``presetn`` are active low and asynchronous at the pin. Each
is synchronized inside the block, so the chip does not need to align their
release with a clock. The path from each reset pin to its synchronizers is
bounded to one ``clk`` period. Either reset may be asserted alone. The
minimum length of each reset is given in the specification, section Reset
behaviour, and what each reset does at the ports is in the interface
document.

Port timing
===========

The external delays are measured from the mean clock arrival at the
block's registers, not from the edge at the clock pin. The minimum external
delay is zero for every port, and hold at the ports is checked against
it.

================================================  ========  ========  =================
ports                                             clock     external  left in the block
================================================  ========  ========  =================
``in_valid``, ``in_first``, ``in_data``           ``clk``   272 ps    408 ps
``out_ready``                                     ``clk``   272 ps    408 ps
``in_ready``                                      ``clk``   340 ps    340 ps
``out_valid``, ``out_first``, ``out_data``        ``clk``   340 ps    340 ps
APB inputs                                        ``pclk``  5 ns      5 ns
APB outputs                                       ``pclk``  5 ns      5 ns
================================================  ========  ========  =================

The input side leaves less outside the block because the equalizer abuts
the west edge, and the output side leaves more because the demapper sits
across the spine.
The stream outputs come straight from registers. The clock uncertainty
(20 ps for setup, 8 ps for hold) and 5% on-chip variation are taken inside
the block's share.

Scan
====

The block has nine scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are
the eight chains on ``clk``, and ``scan_in[8]`` and ``scan_out[8]`` the one
chain on ``pclk``. The sixteen tiles bring four chains each, which the top
stitches together with the strip's own flops into its eight ``clk``
chains.

=============  ======  ===================================================
level          chains  length
=============  ======  ===================================================
``bic_tile``   4       981, 982, 981 and 982 flops, 3,926 in all
``bic_top``    9       chains 0 to 7 of 10,222 flops, each through 2,370
                       strip flops and two tiles, and chain 8 on ``pclk``
                       of 83 flops, 81,859 in all
=============  ======  ===================================================

The lengths are from the scan check of the own checks (Onaga-SSBI own
checks, section Results), which shifted every chain on the tile's final
layout and on the top's placement. They hold for the top until its final
layout is checked.

In the ``shift`` mode ``scan_en`` is high, both clocks run at 100 MHz at
most, and ``rst_n`` and ``presetn`` must be held high, because the reset
synchronizers clear asynchronously and would stop the chains that pass
through them. ``scan_en`` opens every clock gate through its test enable.
In the ``func`` mode ``scan_en`` must be held low.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The top's M8/M9 mesh
takes power from the chip's bumps, which must land on it at most 40 um
apart for each rail, so at least 14 x 9 sites per rail over the die. The
block's static IR limit of 2.5% per rail is counted from those bumps and
shared as 0.3% inside a tile and 2.2% at the top. Drop above the bumps, in
the package and the chip's own grid, is outside that budget. The IR
analysis takes 3 mW for each 64x256 macro and 2 mW for each register file,
28 mW in all.

========================================  ==================  ==================
figure                                    ``bic_tile``        ``bic_top``
========================================  ==================  ==================
power, full load                          11.94 mW            266.44 mW
power, idle                               0.94 mW             20.73 mW
idle over full load (limit 15%)           7.8%                7.78%
gated flops (limit at least 95%)          97.96% of 3,926     97.91% of 83,418
static IR drop (limit 0.3% and 2.2%)      0.200%, 1.40 mV     1.009%, 7.06 mV
========================================  ==================  ==================

The tile's figures come from its whole sign-off run tile-23ab2d9 and the
top's from top-40a9a80, each over the bench's steady full-load stretch of
the sustained workload run (the idle figures over the idle run, clock
running and no traffic). A tile's power is for one tile, and the top's
counts all sixteen tiles and the memories at the figures above. The gated
flops are counted on the synthesized netlists by the own checks, and the
top's figure counts both levels. The activity comes from a simulation
without cell delays, so glitch power is left out.
