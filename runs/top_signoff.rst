First whole sign-off run of the top
===================================

Run ``top-e875acd``: ``make signoff`` on commit e875acd ran ``signoff run
signoff/bic_top.toml -j 4 --record`` on the top's final layout of that commit (built in
5 minutes from synthesis, no router violation), after the tile's whole run. An earlier
start on the layout of commit 97d219e was stopped after an hour, once it had shown the
missing crossing entries, the unused APB bits and the pclk period of the power
workload; those are mended in the configuration.

The run was stopped after about 100 minutes, while the DRC deck had worked through 258 of the
368 windows of the die, so ``routing``, ``drc``, ``ir``, ``levels`` and ``record`` gave no
verdict, and the idle power run and the own checks of ``make signoff`` did not start.
Everything below was read from the checks that ended and from the tools' logs in the
run's folder.

Checks that ended
-----------------

===========  =========================================================================
result       checks
===========  =========================================================================
PASS         lock, size, structure, design, equiv, bench, coverage, crossings,
             placement, rtl, lvs, grid, power, parasitics, electrical, corners,
             exceptions, constrained, clocks, sdc
OPEN         slack (47 of 48 items)
FAIL         mutants (only the pending row of the control draw, which now passes;
             the row is removed), gatesim (0 of 20)
===========  =========================================================================

::

    OPEN  slack   fail setup/func/SS: -0.039251 ns (at least 0), out_ready to
                  u_output.u_out_gate.u_cell/ENA; 155 of 47247 endpoints miss, by 1.994 ns in all
    FAIL  gatesim fail synth/test=workload: fails from seed1, seed2, seed3: Assertion failed in
                  bic_top_tb.dut.u_g_tile[11].u_tile.u_control.a_equalizer_free

Setup misses at the output stage's clock gate, whose enable takes ``out_ready`` and the
load strobe while the gate is clocked about 120 ps before the registers, and in the
networks' pre-add and rank 3 stages (450 to 560 ps of logic). The flow's own timing of the
same layout read -32.4 ps. Hold passes at every corner.

All 60 gate-simulation runs from random starts failed at time 0 on a tile assertion that
sampled the random power-up state (the top simulates its tiles as RTL), and all 20 runs
from all ones passed. Commit a6f10d9 leaves time zero out of the tile's assertions; the
gate simulation has not been run again since.

The static drop, read from the drop analysis logs that the ``ir`` check left before the
run was stopped, is 29.5 mV (4.22%) on VDD and 22.1 mV (3.16%) on VSS, fed at the bumps of
the M8/M9 mesh. That is under the command's 5% but over the 2.2% that the specification
gives the top, so the grid needs closer bumps or wider straps.

Not run
-------

DRC of the whole top, the routing trace, the ``ir`` verdict, ``levels`` (which needs the
tile's run to pass, and it is open on its control mutants) and the record; the idle power
run, so the idle power ratio; and the own checks on this layout (flat timing, insertion
and skew across both levels, scan shift, SLVT share, flops gated, IR split). The own checks
last ran on the layout of commit 945379d: scan shift failed on the port-named net that
commit 97d219e renames, the reset check, flops gated (97.9%) and SLVT share (16.6%)
passed, and flat timing read setup +10.2 ps, hold -22.1 ps, insertion 302 ps and skew
118 ps at the slow corner, against estimated parasitics of the tile.

Second whole sign-off run of the top
====================================

Run ``top-936ac3f``: ``signoff run signoff/bic_top.toml -j 4 --record`` on the top's final
layout of commit 936ac3f, built from synthesis in 8 minutes (setup +12.7 ps and hold +2.3 ps in
the flow's reading, no router violation), after the tile's whole run ``tile-eb7029a`` had
passed on the same tile layout and RTL. It took 141 minutes, most of them in DRC, which
the command runs over 368 windows of the die.

======  ==========================================================================
result  checks
======  ==========================================================================
PASS    lock, size, structure, design, equiv, bench, crossings, coverage, rtl,
        placement, gatesim, grid, mutants, lvs, electrical, parasitics, slack,
        corners, macros, power, ir, exceptions, constrained, sdc, routing, drc, levels, goals
FAIL    clocks (15 of 16 items)
======  ==========================================================================

::

    FAIL  clocks  fail port_skew/func/SS/clk: 0.037111 ns (at most 0.034),
                  u_output.out_data[254]$_DFFE_PP_/CLK at 0.4535, mean 0.4164;
                  369 of 853 port registers over
    PASS  slack   48 of 48 items passed
    PASS  ir      2 of 2 items passed
    PASS  drc     3 of 3 items passed
          note: the deck ran on 368 of the die's 1836 windows; --seed draws others
          note: 231956 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL bic_top (not signed off): 28 passed; failed: clocks

Setup passes at +12.6 ps (SS) and hold at +3.0 ps (FF) in every mode. The static drop is
1.31% on VDD and 1.14% on VSS. The port registers' clocks spread 3 ps more than the
limit: the 448 output registers sit behind the output stage's clock gate, whose subtree
reaches them up to 37 ps after the mean of all port registers. The item was not on the
pending list when the run started, because the same layout had not been through the
clocks check before; it is listed now. The fix is a tree that holds the output
registers to the port registers' mean, for instance by a shallower subtree below that gate
or a skew bound for the port registers in the tree stage, in the next layout.

Own checks on the same layouts (``make own-checks``; the power ratio from the power runs
named in the README):

============================  =====================================================
check                         result
============================  =====================================================
scan shift, both levels       pass: 4 tile chains, 9 top chains, 83,402 flops
reset propagation             pass: no control output unknown after reset
flops behind a gate           pass: 97.96% (tile), 97.91% (top)
SLVT share                    pass: 15.63% (tile), 17.73% over both levels
tile utilization              pass: 65.9% at the floorplan
flat timing, both levels      fail: hold -12.2 ps at FF; setup +10.2 ps at SS;
                              insertion 295 ps, skew 92.5 ps
static drop split             pass: tile 0.223%, top 1.308%, sum 1.531%
idle power ratio              pass: 7.87%, 20.6 of 261.5 mW, tiles included
============================  =====================================================

The flat check misses hold on two kinds of path: scan links between the channel staging
rows, in the functional mode where ``scan_en`` holds their inputs, and the write data of a
register file, whose typical-only view asks 50 ps of hold at the fast corner. Sign-off's own
timing of the same endpoints, with its own parasitics, reads +15 ps and +43 ps; the flat
check uses the flow's parasitics. A session with the fast corner alone read the same
-12.2 ps, so the two corners of one session are not the cause.

Third whole sign-off run of the top
===================================

Run ``top-72c45d2``: ``signoff run signoff/bic_top.toml -j 4 --record`` on the top's final
layout of commit 72c45d2, in 128 minutes, with the tile's whole run ``tile-eb7029a`` on the
same tile layout. The layout takes the output stage's clock gate one buffer higher up the
tree and repairs setup before design repair on global-route wires (runs/top_closure.rst,
"Port register skew"). Nothing was pending when it started but the own flat timing row.

::

    PASS  clocks  16 of 16 items passed
          port_skew/func/SS/clk: 0.033013 ns (at most 0.034), u_output.out_valid$_DFFE_PP_/CLK
          at 0.4508, mean 0.4178; 0 of 853 port registers over
    PASS  slack   48 of 48 items passed
    PASS  ir      2 of 2 items passed
    PASS  drc     3 of 3 items passed
          note: the deck ran on 368 of the die's 1836 windows; --seed draws others
          note: 233003 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS bic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ==============  ==============
figure                         top-936ac3f     top-72c45d2
=============================  ==============  ==============
setup, SS                      +12.6 ps        +19.9 ps
hold, FF                       +3.0 ps         +3.7 ps
port register skew, SS         37.1 ps (fail)  33.0 ps
port register skew, TT / FF    29.1 / 24.9 ps  19.6 / 14.9 ps
static drop VDD / VSS          1.31% / 1.14%   1.27% / 1.14%
power, whole workload run      107.7 mW        106.9 mW
mutants, all / control         29/30, 14/20    29/30, 14/20
coverage, lines / branches     n/a             98.1% / 94.7%
=============================  ==============  ==============

The port register skew passes with 1 ps to spare at SS: the furthest register is now
``out_valid``, which hangs on a leaf of the tree 33 ps after the mean, and the output
registers sit within a few ps of it. A later layout that moves the tree can break it again;
the tree stage's log prints the spread at each corner for that reason.

Every figure of the second run's own flat timing check (hold -12.2 ps at FF, insertion 295
ps, skew 92.5 ps) is void: that check read each level's parasitics in a timer that kept only
the last file read, so the top's nets and fifteen tile copies were timed without wires
(doc/own_checks.rst). The check now runs in the layout tool; its figures for this layout
are in the README.

After the tile's whole run ``tile-7c82302`` took the tile's power over its steady stretch
(11.84 mW a tile), ``signoff run signoff/bic_top.toml --only power,ir`` on the same top
layout (20 minutes) read 260.65 mW in all and a drop of 1.2699% on VDD and 1.2143% on VSS,
both within the top's 2.2%. The whole run was not repeated with that tile figure.

Fourth whole sign-off run of the top
------------------------------------

Run ``top-a75aa78``: ``signoff run signoff/bic_top.toml -j 4 --record`` on commit a75aa78, in
141 minutes (a clean-checkout CI run shared the machine for its first 35), on the top
built on the tile of the whole run ``tile-0be3791``. It is the first top run that counts each
tile at the tile's full-load power (11.94 mW from that run), and the first with the
testbench's twelve runs. The verdict::

    PASS  slack        48 of 48 items passed, 4448 s
    PASS  ir           2 of 2 items passed, 6492 s
    PASS  clocks       16 of 16 items passed, 7378 s
    PASS  drc          3 of 3 items passed, 8469 s
    SIGNOFF PASS bic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ===================
figure                             top-72c45d2          top-a75aa78
=================================  ===================  ===================
setup, SS                          +19.9 ps             +0.6 ps
hold, FF                           +3.7 ps              +7.0 ps
port register skew, SS / TT / FF   33.0 / 19.6 / 14.9   28.8 / 23.9 / 20.9
power, full load, tiles included   260.65 mW            266.46 mW
static drop VDD / VSS              1.27% / 1.14%        1.009% / 0.948%
coverage, lines / branches         98.1% / 94.7%        98.1% / 94.7%
mutants, all / control             29 of 30 / 14 of 20  29 of 30 / 14 of 20
=================================  ===================  ===================

The setup margin is now thin. The worst path runs from a ``tap`` SRAM's read data
(``rd_out[85]``) to the channel read register ``rb_tap[85]``, and sign-off notes that paths
touching the memories are estimates, because their views are typical only. The flow read
+6.5 ps on the same layout. The run ``top-timing1`` on the top before the two changes read
+15.7 ps, so the ECO's hold buffers or the late registers' move have cost setup here; the
path was not traced further. The hold miss of ``top-timing1`` is gone, and the port
registers now spread early (``out_data[11]``, 28.8 ps before the mean at SS) rather than
late. The drop is lower than in ``top-72c45d2`` although each tile now counts 11.94 mW,
which was not investigated; both levels' drop reports are in the runs' ``ir`` folders.
The drop split (tile 0.200%, top 1.009%, sum 1.209%) and the other own checks pass on these
layouts (doc/own_checks.rst).

Fifth whole sign-off run of the top
-----------------------------------

Run ``top-40a9a80``: ``signoff run signoff/bic_top.toml -j 4 --record`` on commit 40a9a80,
in 123 minutes, with the machine to itself. The layout is that of commit 8efa8b1, whose
routed-layout repair ends by taking out hold buffers that only delay near-critical paths
(runs/top_closure.rst, section Hold buffers on a memory read path), on the same tile as
before. The bench has the bank hold check of apb_traffic (commit 9e7b95d). The verdict::

    PASS  bench        16 of 16 items passed, 713 s
    PASS  slack        48 of 48 items passed, 4298 s
    PASS  mutants      2 of 2 items passed, 4777 s
    PASS  ir           2 of 2 items passed, 5386 s
    PASS  clocks       16 of 16 items passed, 6165 s
    PASS  drc          3 of 3 items passed, 7380 s
    SIGNOFF PASS bic_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ===================  ===================
figure                             top-a75aa78          top-40a9a80
=================================  ===================  ===================
setup, SS                          +0.6 ps              +9.3 ps
hold, FF                           +7.0 ps              +7.0 ps
port register skew, SS / TT / FF   28.8 / 23.9 / 20.9   28.8 / 23.9 / 20.9
power, full load, tiles included   266.46 mW            266.44 mW
static drop VDD / VSS              1.009% / 0.948%      1.009% / 0.948%
coverage, lines / branches         98.1% / 94.7%        98.1% / 94.7%
mutants, all / control             29 of 30 / 14 of 20  30 of 30 / 14 of 20
=================================  ===================  ===================

The worst setup path now runs from the stage register ``channel_from_stage[0]`` to
``rb_tap[98]`` (+9.3 ps at SS), and the path from the ``tap`` SRAM to ``rb_tap[85]``, worst
before, is no longer among the five worst. Hold at FF is unchanged (``eq_tap[345]`` to
``result_z[342]``), and so are the port registers and the drop, because the change touches
only 69 hold buffers and their nets. The all-modules draw now catches survivor 7 of the run
before (``holds_bank[3]`` inverted at each new pass of position 3) in apb_traffic. The
control draw's six survivors are those of the run before. The twelve bench runs took 37.4 s
in this run, with apb_traffic and reset_short at 6.4 s each, while the other checks ran
beside them. The worst VDD drop sits in the center channel at (263.0, 161.7) um, at the
clock buffer ``clkbuf_leaf_0_clk``. The run ``top-72c45d2``, whose drop was 1.27%, kept no
drop map, so the fall between the two runs is still not explained.

Why the top's drop fell after run top-72c45d2
---------------------------------------------

We rebuilt the top of commit 72c45d2 from a clean checkout (both levels to GDS, 8.5 minutes on four
threads) and ran only the drop check on it (``signoff run signoff/bic_top.toml --only ir``), with the
tiles counted at 11.94 mW from the tile's run ``tile-23ab2d9``, as in ``top-40a9a80``. It read
1.267% (VDD) and 1.140% (VSS), the figures of ``top-72c45d2``, with the worst point at a repair
buffer in the center channel at (268.6, 160.7) um, 6 um from today's. So the fall does not come
from the tiles' power figure, and it sits at the same place.

The cells within the window 240 to 290 um by 140 to 185 um around both worst points draw nearly
the same power in the two layouts (5.39 mW in the old one, 5.31 mW now), and the top's grid script
did not change between them. What did change is the tile's grid: commit 3f8a048 halved the pitch
of the tile's M5 and M6 straps to 2.7 um. The network that the drop analysis builds of the top
takes the tile's M6 straps from its abstract, and now has 13,350 M6 segments and 9,468 M6 to M7
vias, against 9,570 and 6,192 before. The top's M7 straps therefore reach each tile through about
half as many vias again, and the tile's straps share the lateral current under them.

To isolate it, we rebuilt the same top of commit 72c45d2 once more with only the tile's grid
(flow/grid_bic_tile.tcl, the tile's settings and the floorplan script's row keep-out that came with
them) taken from commit 8efa8b1, and ran the drop check again. It read 0.957% (VDD) and 0.898% (VSS),
with the worst point at ``clkbuf_leaf_0_clk`` (263.0, 161.7) um, today's place. The tile's denser
straps therefore account for the whole fall. The remaining 0.05% up to today's 1.009% comes with
the top's later changes (late registers one level higher, routed-layout hold repair), not traced.

============================  =================  =================  =================
figure                        72c45d2            72c45d2, new tile  8efa8b1 (today)
============================  =================  =================  =================
drop VDD / VSS                1.267% / 1.140%    0.957% / 0.898%    1.009% / 0.948%
worst point (um)              (268.6, 160.7)     (263.0, 161.7)     (263.0, 161.7)
power in the window           5.39 mW            not counted        5.31 mW
M6 segments / M6 to M7 vias   9,570 / 6,192      not counted        13,350 / 9,468
============================  =================  =================  =================

Each of the three counts the tiles at 11.94 mW. The rebuilt layouts and their reports are not
kept in the repository.

Release run of the top
----------------------

Run ``top-release-fbf038b``: ``signoff run signoff/bic_top.toml --release -j 4 --out
build/signoff/top-release`` on commit fbf038b, in 111 minutes, on the layout of commit 8efa8b1
and the bench of ``top-40a9a80``. A clean-checkout landing run shared the machine for 26 of
them. Every check of the top passed at the release bars, and the run failed only because the
tile's release run failed::

    PASS  mutants      2 of 2 items passed, 4163 s
    PASS  ir           2 of 2 items passed, 5579 s
    PASS  drc          3 of 3 items passed, 6650 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail bic_tile: build/signoff/tile-release/report.json says FAIL
    SIGNOFF FAIL bic_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The top has no extra bench, so its mutants count as in a plain run: 30 of 30 and 14 of 20,
with the six control survivors of ``top-40a9a80``. Setup (+9.3 ps at SS), hold (+7.0 ps at FF),
the drop (1.009% and 0.948%), power (266.44 mW) and coverage (98.1% and 94.7%) repeat that
run's figures, and its record check compared 26 figures with the record and passed.
