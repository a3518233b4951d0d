First synthesis and placement of the tile
=========================================

Run ``tile-c01276b``: ``bic_tile`` from commit c01276b, synthesized, floorplanned,
placed and globally routed at full size with ``make route-global-bic_tile
check-bic_tile abstract-bic_tile``.

Outline
-------

The first synthesis gives 24,966 cells in 3,524 um2, with 3,926 flops. The scan swap
replaces each ``DFFHQNx*`` (1.08 um wide) with the ``SDFHx*`` of the same drive
(1.35 um wide), which adds 0.073 um2 a flop, so the cells take 3,810 um2. Taps and end
caps add about 0.8%, 3,840 um2 in all. At 66% the tile needs a core of 5,819 um2.

The plan's 52 um width would make the tile 112 um tall. With two tile rows and the
100 um strip the die would then be 465 x 337 um, an aspect ratio of 1.38, against the
1.6:1 that the top must keep. We therefore widen the tile with its height, and take
the size at which the die comes closest to 1.6:1.

===============  =====================  =====================
quantity         plan                   first synthesis
===============  =====================  =====================
cells            20,000                 24,966
cell area        3,100 um2              3,840 um2 with scan and taps
tile             52.056 x 92.07 um      57.024 x 101.52 um
sites x rows     964 x 341              1,056 x 376
die              465 x 295 um           503.3 x 313.7 um
die aspect       1.58                   1.60
===============  =====================  =====================

``flow/tile_outline.py`` makes this calculation from the netlist. For this run it asks
for 378 rows, and the 376 in the settings give 66.4% at the floorplan, inside the
check's band of 65 to 67%.

Port budgets
------------

Every tile port meets a strip register a few tens of um away, so the 660 ps left after
the setup uncertainty are split between the strip and the tile. The figures are from
the slow corner (LVT ``DFFHQNx1`` and ``BUFx4``, each buffer driving about 30 um of
wire, 5 fF).

=====================================  ========
strip side of one port                 ps
=====================================  ========
clock to output, or setup               50
two buffers and 60 um of wire           80
skew between the levels                 60
margin                                  50
budget (input and output delay)         240
=====================================  ========

The tile keeps 420 ps for its own port register and buffer, which take about 90 ps,
so the tile's ports never limit it. The minimum delays are 0 on both sides.

Timing at placement
-------------------

At the slow corner, with the scan flops in, the clock gates, 5% derates early and
late, 20 ps of setup uncertainty and ideal clocks, the placed tile meets setup with
21.1 ps to spare (the target is -34 ps or better). The worst paths are the multiplier
trees of the twiddle and equalizer products::

    Startpoint: u_inverse_multiply_r.u_im_im.high[0]$_DFF_P_
    Endpoint: u_inverse_multiply_r.product[11]$_DFF_P_
    ... 15 cells, mostly FAx1 and MAJx2 ...
                                 599.1   data arrival time
                                 620.1   data required time
                                  21.1   slack (MET)

The next ones are the serial stage 1 to 2 adders, the twiddle ROM output into the
twiddle multiplier, and the rebuild product, all within 25 ps of each other. The 30
clock-gate enables have 250 ps or more to spare, which leaves room for the early
clock at the gates once the tree is built.

============================  =====================
figure                        run tile-c01276b
============================  =====================
setup WNS, slow corner        0 (worst slack +21.1)
hold, before any repair       +0.7 ps worst
utilization, floorplan        66.4%
utilization, placed           68.7%
cells, placed                 26,278
SLVT share, placed            16.4% (limit 32%)
global route overflow         0, densest gcell 85%
scan chains                   4, of 981 and 982 flops
============================  =====================

Checks
------

``flow/check_layout.py`` passed on this run. It was seen to fail once on a bad input:
a copy of the placed DEF in which ``xi_in_l[0]`` and ``res_z_r[23]`` swap places and
one scan flop's ``SI`` is cut::

    MISS  pin order south    410 pins in port order; first out of order: xi_in_l[0] before xi_in_l[1]
    MISS  scan chains        4 chains of 981/260/981/982 flops; 722 flops outside; chain 1 after 260 flops reaches 0 scan inputs
    MISS  chain balance      longest 982, shortest 260
    check_layout: 3 misses: pin order south, scan chains, chain balance

The early sign-off run (constraints, exceptions and taps) passed on the placed DEF
with a trial configuration that gives the tile's ports the budgets above; the
project's configuration of the tile did not exist yet.

Not run: clock tree, hold repair, detailed routing, and timing at the fast corner.
The abstract views (LEF and Liberty at each corner) were written from this placement
with ideal clocks, so they carry no clock tree latency yet.
