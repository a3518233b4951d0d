=================
Integration notes
=================

The canceller is delivered as one hard block, ``bic_top``, 530.928 x
332.910 um (0.177 mm2), with sixteen copies of the hard lane tile
``bic_tile``, 60.48 x 96.39 um, and ten SRAM macros inside it. Chip
integration places ``bic_top`` between the equalizer on its west side and
the demapper on its east side, feeds it ``clk`` and ``pclk`` from the
south, and powers it through bumps on its M9 mesh. The ports and registers
are specified in the interface document, and the floorplan and clock plan
in the specification.

The figures below come from the sign-off runs that the release note names.
Each figure names its run.

Hand-off views
==============

``make handoff`` builds every view into ``build/handoff/`` from the routed
layouts and the committed files. The views are not kept in the
repository. A manifest beside them gives each file's checksum, the commit
and the run it came from.

=============  ===========================  ===========================================
view           levels                       use
=============  ===========================  ===========================================
GDS            ``bic_tile``, ``bic_top``    mask data; the top's holds the tiles and
                                            memories and stands alone
LEF            ``bic_tile``, ``bic_top``    placement and routing of the block in the
                                            chip: pins, obstructions by layer, power pins
Liberty        ``bic_tile``, ``bic_top``    chip timing at SS (0.63 V, 100 C), TT
                                            (0.70 V, 25 C) and FF (0.77 V, 0 C), from the
                                            routed and extracted layout; the top's arcs
                                            time through the tiles' and memories' views
netlist        ``bic_tile``, ``bic_top``    routed netlist with the scan chains, for
                                            gate-level simulation, equivalence and LVS
SPEF           ``bic_tile``, ``bic_top``    parasitics at SS (maximum RC), TT and FF
                                            (minimum RC), for flat timing of the chip
SDC            ``bic_tile``, ``bic_top``    constraints of the modes ``func`` and
                                            ``shift``, as the block was signed off
manifest       both                         checksums, commit and source run of each view
=============  ===========================  ===========================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level
hold the same extraction, and the corners differ only by their cell
libraries. The SRAM macros have a typical timing view only. Sign-off
derates timing through them by 10% either way at every corner, and every
figure that rests on those views (the paths to and from the memories, and
the memories' share of power) is an estimate.

Floorplan and pins
==================

The top holds one tile for each lane, at a pitch of 65.23 um with a
9.94 um channel at the center. Lanes 0 to 7 form the north row, west to
east, in R0, and lanes 8 to 15 the south row, west to east, in MX, so tile
``i`` faces tile ``i + 8`` across the 129.33 um strip in the middle. The
memories sit in the strip.

================  ===========  ======  ==================================
pins              count        edge    layers
================  ===========  ======  ==================================
input stream      387          west    M4, M6, within the strip's height
output stream     451          east    M4, M6, within the strip's height
south ports       105          south   M5, M7, within the center channel
power             VDD, VSS     top     M9 mesh (and M8 below it)
================  ===========  ======  ==================================

The south ports are the clocks, resets, APB and scan. The north edge has
no pins. Tiles route on M2 to M6, the top on M2 to M7, and M8 and M9
carry the block's power mesh, so the chip routes no signal over the block.

Inside the block the top drives each tile's ``cfg_lane`` with the tile's
lane index as a constant. A tile's ``clk`` comes from the top's clock
tree, its ``rst_n`` from the strip's reset pipeline, already synchronized,
and its four scan chains are stitched into the top's chains. All 410
signal pins of a tile sit on its strip-facing edge, on M5 and M3 in turn.

Clocks and resets
=================

``clk`` (0.680 ns) and ``pclk`` (10 ns) are asynchronous to each other and
both enter on the south edge in the center channel. The block's tree runs
from the ``clk`` pin to every register of both levels. The chip's tree
should deliver ``clk`` to the equalizer's and demapper's registers at the
block's mean clock arrival, because the port budgets below count from it.

==========================================  ========  ========  ========  ===============
figure                                      SS        TT        FF        run
==========================================  ========  ========  ========  ===============
mean arrival at the top's registers, clk    393.3 ps  308.4 ps  262.1 ps  top-40a9a80
mean arrival at the registers, pclk         75.7 ps   55.0 ps   44.4 ps   top-40a9a80
mean arrival inside a tile, from its pin    158.2 ps  117.8 ps  96.3 ps   tile-23ab2d9
insertion to any register, both levels      438.9 ps                      own flat check
skew over both levels (limit 120 ps)        102.1 ps                      own flat check
==========================================  ========  ========  ========  ===============

The flat figures are from the own check on the layout of commit 8efa8b1,
with early and late arrivals and their 5% derates.

``rst_n`` and ``presetn`` are active low and asynchronous at the pin. Each
is synchronized inside the block, so the chip need not align their release
with a clock. Either may be asserted alone, and what each does at the
ports is in the interface document.

===========  ==========  =====================================
reset        domain      minimum length
===========  ==========  =====================================
``rst_n``    ``clk``     7 ``clk`` periods (4.76 ns)
``presetn``  ``pclk``    3 ``pclk`` periods (30 ns)
===========  ==========  =====================================

Port timing
===========

The external delays count from the mean clock arrival at the block's
registers, not from the edge at the clock pin. The minimum external delay
is zero for every port, and hold at the ports is checked against it.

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
the west edge, and the output side more because the demapper sits across
the spine. The stream outputs come straight from registers. The clock
uncertainty (20 ps for setup, 8 ps for hold) and 5% on-chip variation are
taken inside the block's share. The registers on port paths lie within
28.8 ps (SS), 23.9 ps (TT) and 20.9 ps (FF) of the mean, against 34 ps
(run top-40a9a80).

Scan
====

The block has nine scan chains. ``scan_in[7:0]`` and ``scan_out[7:0]``
are the eight chains on ``clk``, and ``scan_in[8]`` and ``scan_out[8]``
the one on ``pclk``. Each tile brings four chains, which the top stitches
with the strip's own flops into its eight ``clk`` chains. Every ``SDFH``
flop has only ``QN``, so a chain inverts at each flop.

=============  ======  ===================================================
level          chains  length
=============  ======  ===================================================
``bic_tile``   4       3,926 flops in all
``bic_top``    9       chains 0 to 7 of 10,414 to 10,415 flops, each
                       through two tiles, and chain 8 on ``pclk`` of 83
                       flops, 83,402 in all
=============  ======  ===================================================

The lengths come from the own scan check, which shifts a pattern through
every chain of the final layouts of both levels.

In the ``shift`` mode ``scan_en`` is high, both clocks run at 100 MHz at
most, and ``rst_n`` and ``presetn`` must be held high, because the reset
synchronizers clear asynchronously and would stop the chains that pass
through them. ``scan_en`` opens every clock gate through its test enable.
In the ``func`` mode ``scan_en`` must be held low.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The tile's grid is M1
and M2 rails with M5 and M6 straps at 2.7 um, and its power pins are its
M6 straps. The top adds M5 straps at 5.4 um in the strip, M7 straps over
the whole die that land on the tiles' M6, and a mesh of M8 and M9 straps,
one of each rail every 40 um. The chip's bumps must land on the M9 straps
at most 40 um apart for each rail, which is at least 14 x 9 sites per
rail over the die. The static drop limit of 2.5% per rail counts from
those bumps and is split as 0.3% inside a tile and 2.2% at the top. Drop
above the bumps, in the package and the chip's grid, is outside it. The
drop analysis takes 3 mW for each 64x256 SRAM and 2 mW for each 64x64
register file, 28 mW in all.

Power comes from sign-off's power check at TT (0.70 V, 25 C), with the
activity of a simulation without cell delays, so glitch power is left
out. The full-load figures are over the testbench's steady stretch of its
sustained workload, and the idle ones over its idle run (clock running, no
traffic).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``bic_tile``
     - ``bic_top``
     - run
   * - power, full load
     - 11.94 mW
     - 266.44 mW
     - tile-23ab2d9, top-40a9a80
   * - of it, clock network
     - 1.73 mW
     - 8.28 mW
     - same
   * - of it, macros (tiles and memories)
     - none
     - 207.02 mW
     - same
   * - power, idle
     - 0.94 mW
     - 20.73 mW
     - idle power runs on the same layouts
   * - idle over full load (limit 15%)
     - 7.8%
     - 7.78%
     - same
   * - current per rail at full load
     - 17.1 mA
     - 381 mA
     - power over 0.70 V
   * - static drop (limit 0.3% and 2.2%)
     - 0.200%, 1.40 mV
     - 1.009%, 7.06 mV
     - tile-23ab2d9, top-40a9a80
   * - flops behind a clock gate (limit 95%)
     - 97.96% of 3,926
     - 97.91% of 83,418
     - own check, synthesized netlists

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - limitation
     - figure and effect
   * - SRAM timing views typical only
     - Paths to and from the memories are estimates. Four of the top's five
       worst setup paths at SS (+9.3 to +10.7 ps) end at the memories'
       read registers.
   * - DRC on drawn windows
     - Sign-off's DRC deck runs on the windows the command draws, not on
       the whole top.
   * - Glitch power
     - Power comes from a simulation without cell delays.
