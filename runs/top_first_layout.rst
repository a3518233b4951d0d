First placement of the top, and the strip's height
==================================================

The top was placed twice with the tile as a block (its LEF and its Liberty at each
corner, written from the placed tile). The first run kept the plan's strip of 100 um;
its global route showed that the strip's center band cannot carry the horizontal
traffic, and the second run, ``top-cd18bde`` from commit cd18bde, has a strip of
130 um. Both ran ``make ci-flow`` stages at full size on 8 threads.

First run (``top-w1``)
-----------------------

The run used the working tree just after commit c01276b: tiles of 57.0 x 101.5 um, a
100 um strip, the rx macros under the outer columns (0, 1, 6, 7) and the tap macros
next to the center, and the flow's repair working on the scan enable at 680 ps.

Global route converged to 63 overflowing gcell edges, but the router reported 11.8% of
the die above what detailed routing can fill, with the densest gcell at 153%. We
summed the guides per gcell against the tracks (``flow/congestion_map.py``): 4.7% of
the gcells had more horizontal demand than capacity, all of them in the strip, and
most over the memory row. The macros block M2 to M4, so across their 46.8 um only M6
runs east and west. At x = 231 um, over a tap macro, the guides used 1,505 M2, 1,323
M4 and 1,495 M6 tracks against 1,475, 1,106 and 1,561 available.

The timing at placement told the same story from the other side::

    -121.2 u_output.out_data[23]$_DFF_P_ -> out_data[23]
     -96.0 u_output.out_data[251]$_DFF_P_ -> out_data[251]
     -75.9 g_network[0].u_inverse.rank1_q[5][0]$_DFF_P_ -> ...g_preadd.difference_q[12]$_DFF_P_

The output stage at the east end reads both rx halves, and with ``rx_w`` under
columns 0 and 1 its read data crossed the whole die before reaching the output
registers, which the placer then pulled away from the pins. The input stage had the
same distance to ``rx_e``. The scan enable also showed up with -195 ps, into every
tile and every SE pin, although it is held low in the functional mode and moves only
at 10 ns.

Fixes
-----

* The strip grows to 130 um. Over the memories this adds 833 M2, 625 M4 and 469 M6
  tracks, about 47% more than before. To keep the die near 1.6:1 the tile becomes
  wider and shorter at the same area, 1,120 sites by 357 rows (60.48 x 96.39 um),
  which ``flow/tile_outline.py`` derives from the synthesized tile. The die is
  530.9 x 333.4 um (1.59:1).
* The rx macros move next to the center (columns 2 to 5) and the tap macros to the
  ends, which halves the longest stream distance.
* The layout no longer repairs the scan enable's setup paths. The constraints keep
  them, and the timing views and sign-off time them.

Second run (``top-cd18bde``)
----------------------------

================================  ==============  ==============
figure                            top-w1          top-cd18bde
================================  ==============  ==============
strip height                      100 um          130 um
die                               503 x 314 um    531 x 333 um
setup WNS / TNS, placed           -77 / -14,026   -44 / -1,524 ps
setup WNS / TNS, global route     -163 / -44,729  -69 / -2,675 ps
die above routable capacity       11.8%           4.1%
densest gcell                     153%            123%
overflowing gcell edges at end    63              3
gcells over capacity (own sum)    4.7% H, 0.7% V  1.4% H, 0.2% V
================================  ==============  ==============

A rerun of the same settings with only a register file moved by 0.28 um read -4.6 ps
placed and -24 ps at global route, so the placement's own spread is some 40 ps at
this stage. The remaining worst paths at global route are:

============================================================  ========  ==========================
path                                                          slack ps  cause
============================================================  ========  ==========================
tap macro (column 0 or 7) to ``u_tap_stage.tap_rdata``        -69       230 um from the end
                                                                        macros to the APB read
                                                                        register at the center
``u_output.out_data`` to ``out_data`` pins                    -67       output register placed
                                                                        away from the east edge
``g_network[0].u_inverse.out_q`` to tile 6                    -66       network output to a far
                                                                        column
``u_input.beat[0]`` to ``u_input.synced``                     -57       input framing logic
============================================================  ========  ==========================

The tap read and the output stage can each take a register near the macro or the pins
in the RTL, since the APB read has cycles to spare and the output stream's latency is
free. These are for the strip's RTL owner.

Congestion across the center
----------------------------

At 130 um the strip's center cut carries the four-column network rank and the far
halves of the input and output beats. The densest remaining gcells sit next to the
memory row near x = 298 um, at 123% of what detailed routing can fill, and the
router's overflow fell to 3 edges. Whether that routes clean is for the detailed
router to show.

Checks
------

The floorplan check passed on the placed top: aspect 1.59, tiles in rows with tile i
above tile i + 8 (north R0, south MX), memories in R0 and the register files back to
back, channels of 4.75 um and 9.94 um at the center, no rows in the keep-outs, the
stream pins west and east and the other ports south in port order, nine chains (eight
of 2,370 strip flops ahead of their two tiles, and 83 pclk flops), and 15.9% SLVT.
On the run before it, the check found the second register file 0.2 um off the site
grid, which the floorplan script now snaps.

The early sign-off run fails on both levels only because the project's configurations
do not yet give budgets, drivers and loads for every port in both modes.

Not run: clock tree, hold repair, detailed routing, and flat timing across the levels.
The tile's views carry ideal clocks, so the top's paths into and out of the tiles miss
the tile's clock latency.
