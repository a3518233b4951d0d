Whole runs of commit ce7651b
============================

Commit ce7651b is the layout of release 1.0 (commit f971b51) with one change: the power
straps and pins of each level's pin layer end at the die's edges (commit ab52a55), so the
top's M9 power pins no longer reach 9 nm past its north and south edges. Two more changes
were tried on the way and taken back, because the top no longer passed with them (below).

Two clean checkouts of commit ce7651b ran side by side on the 15 cores: ``make signoff
THREADS=6 SIGNOFF_JOBS=6`` in the first and ``make release THREADS=6 SIGNOFF_JOBS=6`` in
the second. Each built both levels from synthesis, and the DEF of each level came out with
the same MD5 in both (tile ``124c6514``, the same as at f971b51; top ``b65fff53``). The top's
DEF differs from that of f971b51 only in the M9 straps and the power pins' shapes, which end
at the die. ``make handoff THREADS=2`` and ``make handoff-check -j 2 THREADS=1`` ran in the
first checkout after its runs (runs/handoff.rst). The sign-off command was version 1.6d.

==========================  ================================  ============  =======
run                         verdict                           time          threads
==========================  ================================  ============  =======
layout, both levels         built to GDS, views and pictures  742 s         6
``tile-ce7651b``            SIGNOFF PASS, 26 passed           453 s         6 jobs
``top-ce7651b``             SIGNOFF PASS, 28 passed           5,663 s       6 jobs
idle power, tile and top    power passed (``--only power``)   132 s, 537 s  6 jobs
own checks                  PASS own-checks: 11 checks        126 s         6
``make signoff`` in all     every step ran                    7,653 s
``tile-release-ce7651b``    SIGNOFF FAIL: mutants             450 s         6 jobs
``top-release-ce7651b``     SIGNOFF FAIL: levels              5,819 s       6 jobs
``make release`` in all     exit 2 (failed steps)             7,808 s
``handoff-ce7651b``         20 views and the manifest         156 s         2
``make handoff-check``      exit 2 (listed faults)            265 s         2 jobs
==========================  ================================  ============  =======

Neither checkout had the lock folder beside it, so both runs report the lock check as not
applicable. Every figure of the plain runs equals that of ``tile-f971b51`` and
``top-f971b51`` (setup +16.9 and +6.2 ps at SS, hold +4.3 and +4.9 ps at FF, power 13.77
and 295.63 mW, drop 0.205% and 1.009%, mutants 29 of 30 and 18 of 20 at the tile and 30 of
30 and 14 of 20 at the top, coverage 100% and 98.1% of lines), and so do the idle power
runs (0.96 and 226.07 mW) and the own checks (idle ratio 7.17%, flat setup +2.4 ps at SS,
flat hold +5.0 ps at FF, SLVT 19.33%, gated flops 97.91%). The top's bench took 23.6 s under
the load of both runs (24.6 s in ``top-f971b51``). The committed record (``runs/signoff.csv``)
did not change, so the release runs' record checks passed although they ran beside the
plain runs.

The top's release run, from its log::

    PASS  mutants      2 of 2 items passed, 1256 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bic_tile: build/signoff/bic_tile/report.json says FAIL
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL bic_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

and the tile's::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bic_tile (not signed off): 26 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Attempts taken back
-------------------

**Tile views from the final stage's parasitics (commit 7982abe).** The abstract stage wrote
the tile's timing views for the top after extracting again with the router's own engine,
which reads more capacitance than sign-off and no via resistance. Against views written from
the final stage's SPEF (OpenROAD's extraction, equal to sign-off's) on the tile of f971b51,
the router's views had the tile's clock-to-output 1 to 4 ps slower at FF and 8 to 10 ps
slower at SS (compared table point by table point for the outputs with the largest
difference; scratch script, not in the repository). Timed on the top of f971b51 with each
set of views (OpenROAD, ``flow/corner_timing.tcl`` with the tile's views swapped), the
worst slacks at the tile pins were, in ps:

===================================  ===============  =================
paths                                router's views   final-SPEF views
===================================  ===============  =================
from tile outputs, hold at FF        +16.3            +16.8
into tile inputs, hold at FF         +19.3            +18.6
from tile outputs, setup at SS       +49.3            +58.2
into tile inputs, setup at SS        +10.9            +13.4
whole top, setup at SS / hold at FF  +6.2 / +4.9      +6.2 / +4.9
===================================  ===============  =================

So the old views did not hide a hold miss at the top on that layout. With the new views the
top was built again (``make signoff`` from a clean checkout of 7982abe, layout 911 s): the
flow's final stage read +7.3 ps of setup at SS and +7.6 ps of hold at FF, and the tile's
sign-off passed unchanged (``tile-7982abe``, same DEF as f971b51). But the top's placement
and clock tree came out differently: by the tree builder's timer its registers lay 112.9 ps
apart against 79.0, the port registers' latest arrival was +54.2 ps from the mean, and the
flow's step that takes late registers one level up the tree raised 831 of them (13 at
f971b51), leaving about 200 registers on the root net of the tap stage's gated tree
(``clknet_0__024911_``, 203 pins against 11). The whole sign-off of that top, stopped after
its ``ir`` check when its verdict could no longer pass, failed ``clocks``::

    fail port_skew/func/SS/clk: 0.057418 ns (at most 0.034), u_input.beat_data[200]$_DFF_P_/CLK at 0.4362, mean 0.3788; 433 of 853 port registers over
    fail slew/func/TT: 204.41 ps (at most 60), u_tap_stage.end_word[254]$_DFF_P_/CLK; 717 of 20602 pins over

and the same port skew at TT and FF (53.2 and 53.0 ps) and clock slew in the shift mode.
Every other check that ran passed (size to ``ir``, 24 of 25 groups). Commit ce7651b takes the
change back. Fixing the tree (a bound on how many registers may be raised onto one net, or
the raise left out where the tree builder's spread is already small) needs a closure round
of its own, which this session did not have time for. The tile's hand-off views were always
written from the OpenROAD extraction and are not affected.

**Rows off the top's north and south edges (commit b925f4d).** With rows up to the die's
edges, the cells of the first and last rows, their rails and the grid's via stacks from M2
to M5 on the edge rails reach up to 23 nm past the outline in the top's GDS (run
handoff-ce7651b below). The floorplan removed the rows in the first and last 0.27 um of the
die, two of 1,233, and the top's floorplan database then had no special-net shape past the
die. The top's placement came out differently (setup -83.0 ps after global placement
against -27.9), and the final stage read -157.0 ps of setup at SS on the path from
``u_input.beat_data[163]`` to ``u_input.low_beat[163]``, 353 um apart against 313 um
before, through 35 buffers; the repair after routing was taken back as worse than its
start. That run was stopped before sign-off, and commit 0220bf3 takes the change back.

Both results point at the same weakness: the top's closure depends on the placement of the
input beat registers and their loads in the far half of the strip, and a small change in
the floorplan or the views moves it by tens of ps. It is listed in the README.
