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

The figures below come from the sign-off runs of the layouts of commit
aa6b500 (runs tile-8967ffe and top-8967ffe, README), unless a figure names
another run.

Hand-off views
==============

``make handoff`` builds every view into ``build/handoff/`` from the routed
layouts and the committed files. The views are not kept in the
repository. A manifest beside them gives each file's checksum, the commit
and the run it came from.

=====================  ==========================================================
file                   use
=====================  ==========================================================
``LEVEL.gds``          mask data of the level; the top's holds the sixteen tiles,
                       and its ten memory cells are empty because the kit has no
                       layout for them
``LEVEL.lef``          abstract that chip integration places: signal pins, every
                       used layer blocked over the block, ``VDD`` and ``VSS`` pins
``LEVEL_SS.lib``       timing model at SS (0.63 V, 100 C)
``LEVEL_TT.lib``       timing model at TT (0.70 V, 25 C)
``LEVEL_FF.lib``       timing model at FF (0.77 V, 0 C)
``LEVEL.v``            routed netlist with the scan chains, for gate-level
                       simulation, equivalence and LVS
``LEVEL.spef``         parasitics of the routed level, for flat timing of the chip
``LEVEL_MODE_CC.sdc``  constraints of one mode (``func`` or ``shift``) at corner
                       ``CC``, in plain SDC that needs no other file
``manifest.json``      checksum, commit and source layout of every file above
=====================  ==========================================================

``LEVEL`` is ``bic_tile`` or ``bic_top``, and ``CC`` is ``SS``, ``TT`` or
``FF``. The tile's files are there
because the top's models and netlist name it, and a flat timing run of the
chip reads the tile's netlist and SPEF once for each of the sixteen copies.
Each timing model is written from the routed, extracted layout in a
session that loads only its own corner, from the functional SDC without
the driving cell. The top's models time through the tile's model of the
same corner and the memories' typical views. The models' delays are
nominal, so the level above must put the 5% cell derates on the block's
instance, as the top's SDC does for the tile. The record of the hand-off
run compares every model with its level's own timing at the ports,
and every LEF shape and the GDS of each level with its outline.

ASAP7 has one set of extraction rules, so one SPEF of each level serves
SS (maximum RC), TT and FF (minimum RC), as in sign-off, and the corners
differ only by their cell libraries. The SRAM macros have a typical timing view only. Sign-off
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
mean arrival at the top's registers, clk    408.4 ps  315.8 ps  265.4 ps  top-8967ffe
mean arrival at the registers, pclk         113.4 ps  84.1 ps   68.5 ps   top-8967ffe
mean arrival inside a tile, from its pin    158.2 ps  117.8 ps  96.3 ps   tile-8967ffe
insertion to any register, both levels      473.8 ps  n/a       316.1 ps  own flat check
skew over both levels (limit 120 ps)        115.6 ps  n/a       88.0 ps   own flat check
==========================================  ========  ========  ========  ===============

The flat figures are from the own check on the layouts of commit aa6b500,
with early and late arrivals and their 5% derates. The memories' clock
pins are reached 347.2 to 454.9 ps after the ``clk`` pin at SS.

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
Sign-off takes the register nearest the mean as each clock's reference
pin. The delivered SDC files give the delays from the edge at the clock
pin instead, with that register's arrival at the file's corner written in.
Each input delay is the budget plus the arrival and each output delay the
budget minus it, the late arrival for ``-max`` and the early one for
``-min``, and a comment names the register and both arrivals.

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
27.3 ps (SS) of the mean at the worst corner, against 34 ps (run
top-8967ffe); the latest is the ``in_ready`` register.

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
power and drop checks add 3 mW to each 64x256 SRAM and 2 mW to each 64x64
register file over their views' own power, 28 mW in all.

Power comes from sign-off's power check at TT (0.70 V, 25 C), which the
command uses, with the activity of a simulation without cell delays, so
glitch power is left out. The full-load figures are over the testbench's steady stretch of its
sustained workload, and the idle ones over its idle run (clock running, no
traffic).

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - figure
     - full load
     - idle
     - run
   * - strip's standard cells
     - 54.64 mW
     - 3.89 mW
     - top-8967ffe, idle power run of the same layout
   * - of them, the strip's clock network
     - 8.02 mW
     - 2.34 mW
     - same
   * - ten memories (from their views)
     - 15.94 mW
     - 1.29 mW
     - same
   * - sixteen tiles
     - 220.32 mW (13.77 each)
     - 15.43 mW (0.96 each)
     - tile-8967ffe, idle power run of the same layout
   * - of them, the tiles' clock networks
     - 27.18 mW
     - 7.09 mW
     - same
   * - whole block
     - 290.90 mW
     - 20.61 mW
     - sum of the rows above
   * - current per rail at 0.70 V
     - 416 mA
     - 29 mA
     - power over the supply

The power and drop checks add the memories' fixed 28 mW to their views'
power in both runs, so the top's full-load run reads 318.89 mW (456 mA per
rail), with the memories at 43.94 mW. That figure is a floor set by the
specification's memory power, not a measurement, and it is left out of the
idle column.

The idle power of the standard cells, tiles included, is 7.03% of their
full-load power (19.32 of 274.95 mW), under the limit of 15%. The
own checks count 97.91% of the 83,418 flops of both levels behind a clock
gate (limit at least 95%) on the synthesized netlists. The tile's
full-load figure comes from its own testbench's replay of lane 13, the
busiest copy in the sustained workload, so the block's figure counts every
tile at the busiest tile's power.

The static drop is 0.205% (1.44 mV) in the tile (run tile-8967ffe) and
1.59% (11.1 mV) on ``VDD`` and 1.31% on ``VSS`` at the top (run
top-8967ffe, with the memories' 28 mW above), against 0.3% and 2.2%.

Known limitations
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - limitation
     - figure and effect
   * - SRAM timing views typical only
     - Paths to and from the memories are estimates, derated by 10% either
       way. The top's worst setup slack is +12.1 ps at SS, between
       registers of the inverse network (run top-8967ffe).
   * - Clock slew at the top
     - Sign-off reads 35.2 ps at TT (run top-8967ffe), against 60 ps.
       The flow's final stage, which counts the memories' clock pins too,
       reads 56.91 ps; the layout of 0130aeb had reached 108.67 ps.
   * - DRC on drawn windows
     - Sign-off's DRC deck runs on the windows the command draws, not on
       the whole top.
   * - Glitch power
     - Power comes from a simulation without cell delays.
   * - Mask data past the outline
     - The top's LEF lies inside its outline, and so do its M9 power pins
       since release 1.1. Its GDS reaches up to 23 nm past the north and
       south edges, on 13 layers, because its rows run up to those edges:
       the cells of the first and last rows and their M1 and M2 rails (up
       to 22 nm), and the grid's via stacks from M2 to M5 on the edge rails,
       at each M5 strap (up to 23 nm on M5). The LEF does not show these
       shapes. Keep the chip's own shapes at least 23 nm plus the layer's
       spacing from the block's north and south edges, and do not abut the
       block there. The tile's GDS and LEF reach 9 to 23 nm past its north
       edge in the same way, inside the top. ``make handoff-check`` fails on
       both (run handoff-8967ffe).
   * - Memories without layout
     - The ten memory cells of the top's GDS are empty, because the kit
       ships no layout for them. Their LEF and timing views come from the
       kit.
   * - Timing models
     - The top's models read the setup of ``rst_n`` and ``presetn`` 58.3
       to 90.9 ps better than the layout (``make handoff-check`` on the
       views of aa6b500; every other port agrees within 3.7 ps), because
       the SDC bounds them with a ``set_max_delay`` that ignores clock
       latency, which a Liberty arc cannot carry. The layout has
       635.1 ps of slack on the worst path from a reset pin at SS
       (recovery, shift mode, run top-8967ffe). The models leave
       out the clock-domain crossing's bounded paths,
       which the layout tool warns of, and keep the ``scan_en`` arcs
       (about 1 ns in the tile) that hold only in the shift mode. The SDC
       files name registers inside their own level, so they serve that
       level's netlist and not its model.
   * - Release bars
     - The tile's own testbench catches 10 of 20 control mutants, under
       the release bar of 14, so both levels fail the release bars
       (release note).
