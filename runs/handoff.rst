Hand-off views of both levels
=============================

Run ``handoff-2e05bab``: ``make handoff`` at commit 2e05bab (clean tree), on copies of the
routed layouts that the whole sign-off runs ``tile-23ab2d9`` and ``top-40a9a80`` judged (the
manifest finds the same DEF and GDS hashes in both sign-off reports), on 2 threads. The views
of both levels take about three minutes, most of it the top's extraction. The comparison
below was made on the views of an earlier run of the same scripts, and the SS models of
both levels, timed again after this run, gave the same slacks at every port.

Run handoff-ce7651b
===================

``make handoff THREADS=2`` and then ``make handoff-check -j 2 THREADS=1`` ran in the clean
checkout of commit ce7651b that ``make signoff`` used, after its runs (manifest run
``handoff-ce7651b``, clean tree). The views took 156 s and the check 265 s. The check's first
try stopped at once, because its timing rules did not create their folder and the parallel
make reached them first; with the folder made by hand it ran through. The rules make it
since commit 40b54cd, which ran the whole check from an empty build folder on the same views
and layouts (``make handoff-check -j 2 THREADS=1 BUILD=scratch HANDOFF_VIEWS=...
HANDOFF_LAYOUTS=...``) in 276 s, with the same 36 FAULT lines and exit 2.

The layouts are those of f971b51 but for the top's power pins, whose M9 straps and pin
shapes now end at the die's edges (commit ab52a55). The port comparison gives the same
figures as on f971b51 (run handoff-f971b51, below): the same six rows of the top's resets
fail, 36 to 56 ps, and every other port agrees within 3.9 ps.

The views of commit 7982abe, whose top was built with other tile views and was taken back
(runs/release_ce7651b.rst), were compared too. There the resets read 65 to 102 ps better in
the model, ``out_ready`` at SS read its hold 5.5 ps worse in the model than in the layout
(the safe side, cause not traced), and every other port agreed within 3 ps.

Outline
-------

``scripts/handoff_outline.py`` reads each level's LEF and lists every pin and obstruction
rectangle that reaches past the macro's size, and with ``--gds`` flattens each layer of the
level's GDS in a 2 um band around the outline and lists the parts outside. On the views of
ce7651b::

    bic_tile: 2054 shapes, outline 60.48 x 96.39 um, 4 outside
    bic_tile: GDS bic_tile.gds, 15 layers with shapes outside the outline
    bic_top: 6101 shapes, outline 530.928 x 332.91 um, 0 outside
    bic_top: GDS bic_top.gds, 13 layers with shapes outside the outline
    FAULT bic_tile VDD M1: 2 shapes reach up to 9 nm past the outline of 60.48 x 96.39 um
    FAULT bic_tile VDD M2: 2 shapes reach up to 9 nm past the outline of 60.48 x 96.39 um
    FAULT bic_top GDS layer 50/0: 197 pieces outside the outline, up to 23 nm south, 23 nm north
    FAULT bic_top GDS layer 10/0: 2 pieces outside the outline, up to 22 nm south, 22 nm north
    FAULT bic_top GDS layer 30/0: 197 pieces outside the outline, up to 17 nm south, 17 nm north

(three of the 30 FAULT lines; the tile's GDS lines name its north edge only). The top's LEF
now lies inside its outline: on f971b51 its 27 M9 pin rectangles and eight corner squares of
the rails on M1 and M2 reached 9 nm out. The corner squares are parts of the power pins,
which the floorplan now cuts back with the straps; the rails themselves still reach 9 nm
out in the GDS. The mask data of both levels still reaches out
where the rows run up to the die: the top's north and south edges and the tile's north edge
(the tile has no row along its pin edge):

=====================  ======================  ==========================================
layers (GDS)           overshoot               source
=====================  ======================  ==========================================
10/0, 16/0, 18/0, 7/0  22, 8, 9 and 5 to 6 nm  the cells of the first and last rows,
                                               whose layers reach past their own outline
19/0, 20/0, 21/0       9 nm                    the M1 and M2 rails on the edge and their
                                               vias
25/0 to 50/0           9 to 23 nm              the grid's via stacks from M2 to M5 on the
                                               edge rails, at the M5 straps (every 5.4 um)
=====================  ======================  ==========================================

The top's LEF does not show these shapes, so a chip-level router reads the block as clear
up to its edge. The cause is the floorplan: the rows reach the die's edges.

We tried it at the top (commit b925f4d): the floorplan removed the rows in the first and
last 0.27 um of the die, two of 1,233, and the top's floorplan database then had no
special-net shape past the die, against 197 M5 strap ends, 197 M3 pads of the via stacks
and the two edge rails on M1 and M2 before.
But the top no longer closed. Its placement came out differently (setup -83.0 ps after
global placement, against -27.9), and the final stage read -157.0 ps at SS, on the path
from ``u_input.beat_data[163]`` at the west pins to ``u_input.low_beat[163]`` in the
strip's far half, 353 um apart against 313 um before, through 35 buffers; the repair after
routing was taken back as worse than its start. We stopped that run before sign-off and
took the change back (commit 0220bf3). The tile would need the same change at its north
edge, at the cost of its northmost row, since its outline goal leaves it no height to grow.
Both stay open.

To see the check pass, a GDS of one cell with one M1 box inside a 10 x 5 um outline and its
LEF passed with exit 0, and the same cell with the box moved 9 nm south failed with
``FAULT blk2 GDS layer 19/0: 1 pieces outside the outline, up to 9 nm south`` and exit 1
(scratch files, not in the repository). On the abstracts of f971b51 it failed on the top's
M9 pins, as the integration notes had listed.

Run handoff-f971b51
===================

The views of ``make handoff`` at commit f971b51 (manifest run ``handoff-f971b51-dirty``,
dirty only by the top's picture) were checked against the layouts that the sign-off runs
``tile-f971b51`` and ``top-f971b51`` passed, with ``make handoff-check`` at commit 4c68504.
The views and layouts were read from a clean checkout of f971b51, and the outputs went to a
scratch build folder::

    make handoff-check -j 2 THREADS=1 BUILD=scratch \
        HANDOFF_VIEWS=f971b51/build/handoff HANDOFF_LAYOUTS=f971b51/build

The check takes about four minutes on 2 threads, most of it the top's three layout sessions
of about two minutes each. In a build folder that holds its own views and layouts,
``make handoff-check`` is enough.

How it works
------------

For each level and corner, ``scripts/handoff_ports.tcl`` runs twice in OpenROAD. One session
times a wrapper that holds a single instance of the level's Liberty model (the wrapper is
written by ``scripts/handoff_ports.py`` from the ports of the hand-off netlist). The other
times the routed DEF with the hand-off SPEF and the same cell libraries, the top reading the
tile's hand-off model of that corner. Both sessions read the level's own ``LEVEL_func.sdc``,
so driving cells, loads, uncertainty, derates and port budgets are the same on both sides,
and each writes the worst setup and hold slack of every port. ``handoff_ports.py compare``
then writes both slacks and their difference (model less layout) into
``BUILD/handoff-check/ports.tsv`` with a summary, and exits non-zero where a difference
exceeds 5 ps or a port is timed on one side only.

The SDC is read before the clock tree is declared, so the budgets count from the clock edge
at the clock pin and not from sign-off's reference register, which the wrapper does not
have. The slacks are therefore not sign-off's. An input's setup slack reads larger and its
hold slack smaller by about the clock arrival at the capturing register, and an output the
other way round (``out_data[63]`` has -291 ps of setup slack at SS here, since it leaves
about 390 ps after the edge). Both sides see the same shift, so the difference is not
affected. Scan enable, held low by the SDC, and the top's unconnected inputs
(``apb_paddr[1:0]``, ``apb_pwdata[31:24]``) are listed as untimed.

Results
-------

Port slacks in ps, func mode:

============  ==================  ======  ======  =======  =======  ==============
level         port                check   corner  model    layout   model - layout
============  ==================  ======  ======  =======  =======  ==============
``bic_tile``  ``rb_tap_l[19]``    setup   SS      411.7    410.3    +1.4
``bic_tile``  ``rb_tap_l[19]``    setup   TT      426.9    425.4    +1.5
``bic_tile``  ``rb_tap_l[19]``    setup   FF      434.5    432.7    +1.7
``bic_tile``  ``rb_tap_l[19]``    hold    SS      -81.8    -80.1    -1.7
``bic_tile``  ``rb_tap_l[19]``    hold    TT      -69.7    -68.0    -1.8
``bic_tile``  ``rb_tap_l[19]``    hold    FF      -62.5    -60.5    -2.0
``bic_tile``  ``seq_inv_first``   setup   SS      353.2    352.8    +0.4
``bic_tile``  ``seq_inv_first``   setup   TT      379.4    378.4    +1.0
``bic_tile``  ``seq_inv_first``   setup   FF      394.7    393.3    +1.4
``bic_tile``  ``res_dec_l[3]``    setup   SS      93.6     95.4     -1.8
``bic_tile``  ``res_dec_l[3]``    setup   TT      188.7    190.7    -2.0
``bic_tile``  ``res_dec_l[3]``    setup   FF      240.4    242.6    -2.2
``bic_tile``  ``res_dec_l[3]``    hold    SS      265.9    264.7    +1.2
``bic_tile``  ``res_dec_l[3]``    hold    TT      188.8    187.4    +1.4
``bic_tile``  ``res_dec_l[3]``    hold    FF      146.1    144.5    +1.6
``bic_top``   ``in_valid``        setup   SS      466.5    466.6    -0.1
``bic_top``   ``in_valid``        setup   TT      460.0    460.3    -0.3
``bic_top``   ``in_valid``        setup   FF      455.6    455.9    -0.3
``bic_top``   ``in_data[188]``    hold    SS      -292.6   -294.8   +2.3
``bic_top``   ``in_data[188]``    hold    TT      -244.8   -247.2   +2.4
``bic_top``   ``in_data[188]``    hold    FF      -220.0   -222.5   +2.4
``bic_top``   ``out_data[63]``    setup   SS      -291.1   -290.2   -0.9
``bic_top``   ``out_data[63]``    setup   TT      -134.7   -134.0   -0.7
``bic_top``   ``out_data[63]``    setup   FF      -48.8    -48.6    -0.2
``bic_top``   ``out_data[63]``    hold    SS      515.3    515.6    -0.3
``bic_top``   ``out_data[63]``    hold    TT      386.4    386.6    -0.2
``bic_top``   ``out_data[63]``    hold    FF      315.1    315.1    -0.1
``bic_top``   ``apb_pwrite``      setup   SS      4574.0   4574.2   -0.2
``bic_top``   ``apb_pwrite``      setup   TT      4711.7   4711.6   +0.2
``bic_top``   ``apb_pwrite``      setup   FF      4791.1   4790.9   +0.2
``bic_top``   ``rst_n``           setup   SS      677.9    621.8    +56.1
``bic_top``   ``rst_n``           setup   TT      682.0    639.2    +42.8
``bic_top``   ``rst_n``           setup   FF      686.1    650.5    +35.7
============  ==================  ======  ======  =======  =======  ==============

7,962 port checks were compared: the tile's 406 timed ports and the top's 921 at three
corners, setup and hold. Apart from the top's two reset inputs, every model slack is within
3.9 ps of the layout's. The largest difference, in ps, for each kind of check (the top's
resets left out):

============  ======  ============  ===========  =============  ============
level         corner  input setup   input hold   output setup   output hold
============  ======  ============  ===========  =============  ============
``bic_tile``  SS      +1.5          -1.7         -2.3           +1.6
``bic_tile``  TT      +1.6          -1.8         -2.3           +1.6
``bic_tile``  FF      +1.8          -2.1         -2.3           +1.8
``bic_top``   SS      -2.7          -3.9         -1.3           +0.8
``bic_top``   TT      -2.8          -3.1         -1.4           +0.9
``bic_top``   FF      -2.8          +2.4         -1.1           +0.8
============  ======  ============  ===========  =============  ============

The run therefore fails, on six rows::

    FAULT bic_top SS presetn setup: model 677.0 ps, layout 620.9 ps, difference +56.1 ps
    FAULT bic_top SS rst_n setup: model 677.9 ps, layout 621.8 ps, difference +56.1 ps
    FAULT bic_top TT presetn setup: model 681.0 ps, layout 638.2 ps, difference +42.8 ps
    FAULT bic_top TT rst_n setup: model 682.0 ps, layout 639.2 ps, difference +42.8 ps
    FAULT bic_top FF presetn setup: model 685.4 ps, layout 649.8 ps, difference +35.6 ps
    FAULT bic_top FF rst_n setup: model 686.1 ps, layout 650.5 ps, difference +35.7 ps

Resets of the top
-----------------

The top's SDC bounds ``rst_n`` and ``presetn`` with ``set_max_delay -ignore_clock_latency
680``. In the layout at SS, the worst path from ``rst_n`` runs through two buffers to the
clear pin of ``u_reset_ctrl.u_clk_rst_in_pclk.first_stage`` (83.7 ps arrival, 25.5 ps of
recovery credit, 621.8 ps slack). In the model, the reset pins carry setup arcs against
``clk`` and ``pclk``, and such an arc holds the internal delay less the register's clock
arrival. The exception ignores clock latency, which the layout honours, but in the wrapper
the arrival is already inside the arc, so the model reads the slack larger by about the
synchronizer's clock arrival. That arrival was not read in this run, so the match is our
inference from the arc's form and from the difference shrinking from SS to FF as the tree
does. The layout's figure is the right one, and a user of the model must bound the resets
with the clock arrival counted, or take the layout's slack. The tile's SDC has no such
exception and its ``rst_n`` agrees within 2 ps. The earlier comparison below left the resets
out, so it did not show this.

Bad input
---------

To see the check fail on a faulty model, the tile's SS model was copied into a scratch
folder of views with every entry of the setup arc of ``rb_tap_l[19]`` raised by 20 ps. Make
timed again only what reads that file (the tile's SS model and the top's SS layout) and
stopped with exit 2, adding this row to the six above::

    FAULT bic_tile SS rb_tap_l[19] setup: model 391.7 ps, layout 410.3 ps, difference -18.6 ps

Compared at the tile alone (``handoff_ports.py compare --levels bic_tile``), the hand-off
models give 0 faults and exit 0, and the edited one gives this fault and exit 1.

Not rerun
---------

Only the port comparison was run on f971b51. The comparison with sign-off's slack list, the
reference arrivals, the timing of the top through the hand-off tile models and the GDS
check by hand were not repeated (the manifest's own GDS check ran in ``make handoff``). The
``shift`` mode, scan enable and the scan ports' shift timing are still not compared.

The views
=========

Every view is written into ``BUILD/handoff`` from the level's final database and GDS, and
the manifest (``manifest.json``, written by ``scripts/handoff_manifest.py``) lists each file
with its SHA-256, the commit, whether the tree was dirty, and the hashes of the layouts it
came from.

===========================  =========================================================
file                         use
===========================  =========================================================
``LEVEL.gds``                layout of the level, standing alone; the top's holds the
                             16 tiles and the 10 memories (see below)
``LEVEL.lef``                abstract that chip integration places: signal pins, every
                             used layer blocked over the block, ``VDD`` and ``VSS`` pins
``LEVEL_SS.lib``             timing model at SS (0.63 V, 100 C)
``LEVEL_TT.lib``             timing model at TT (0.70 V, 25 C)
``LEVEL_FF.lib``             timing model at FF (0.77 V, 0 C)
``LEVEL.v``                  routed netlist with the scan chains stitched, without fill,
                             tap and decap cells
``LEVEL.spef``               parasitics of the routed level, for flat timing of the chip
                             (one file serves SS max RC, TT and FF min RC)
``LEVEL_func.sdc``           constraints of the functional mode
``LEVEL_shift.sdc``          constraints of the scan shift mode
``LEVEL_ports.sdc``          port budgets of both modes, sourced by the two files above
``manifest.json``            checksums, commit and sources of the files above
===========================  =========================================================

``LEVEL`` is ``bic_tile`` or ``bic_top``. The tile's files are there because the top's
models and netlist name it, and a flat timing run of the chip reads its netlist and SPEF
once for each of the 16 copies.

How they are made
-----------------

Each timing model is written in a session that loads only its own corner, because with
several corners loaded the fast model gets the slow clock-to-output. The session reads the
functional SDC with ``timing_view`` set, so the ports get a 30 ps input slew in place of the
``BUFx4`` driving cell, whose delay the model would otherwise count into every arc. Scan
enable is left free, as in the abstract views, so the models keep its arcs. The models'
delays are nominal and their setup and hold checks carry the derates, which means the level
above must put the same 5% cell derates on the model's instance, as the top's SDC does for
the tile.

The SPEF is extracted once for each level by ``flow/extract.tcl`` in OpenROAD, from the
final DEF, with the platform's resistance on every cut layer. Sign-off uses one rule set on
ASAP7, so SS max RC, TT and FF min RC are one extraction, and the TT and FF sessions read the
file that the SS session wrote. Apart from the date line, both files equal the SPEF of the
sign-off runs. An earlier try that extracted with the router in each corner's session gave
three files that differed in a few hundred nets' resistor networks, so a single extraction
is used.

The top's models time through the tile's hand-off model of the same corner and through
the memories' typical views, which the top's SDC derates by 10%. The top's libraries say so in
their header comment, and so does the manifest.

The tile's LEF is byte-for-byte the abstract that the top was built with. The top's LEF
has 943 signal pins and power pins on M1, M2, M6, M8 and M9.

GDS check
---------

Before listing a GDS, the generator reads it with KLayout and checks for one top cell named
after the level, no cell that is referenced but not drawn, and each hard block placed as
often as the routed netlist has it. A block may be an empty cell only where its name
matches ``fake.*``.

=====================  ======  ===========  ==========
block in bic_top.gds   placed  in netlist   drawn
=====================  ======  ===========  ==========
``bic_tile``           16      16           yes
``fakeram7_64x256``    8       8            empty cell
``fakeregfile_64x64``  2       2            empty cell
=====================  ======  ===========  ==========

The kit's memories have no layout, so the top's GDS stands alone except for them. The
check was seen to fail on two bad copies of the top's GDS, one with a tile instance removed
(``bic_tile: 15 placed, 16 in the netlist``) and one with the tile cell emptied.

Check against sign-off
======================

Each model was placed in a wrapper of the level's ports and timed in OpenSTA with the
port environment of the sign-off SDC: ``BUFx4`` driving cells, 10 fF loads, the clock
uncertainty and the 5% cell derates. The sign-off SDC counts the port budgets from a
register's clock arrival (``-reference_pin``), which the wrapper does not have, so each
budget was moved by that register's late arrival for setup and its early arrival for hold.
Those arrivals come from OpenROAD on the same DEF, SPEF and SDC as sign-off, whose mean of
early and late equals sign-off's reference arrival to 1 fs at every corner:

============  =======================  ===============  ================
level         corner, clock            early / late ps  sign-off mean ps
============  =======================  ===============  ================
``bic_tile``  SS, ``clk``              145.5 / 171.0    158.2
``bic_tile``  TT, ``clk``              109.1 / 126.6    117.8
``bic_tile``  FF, ``clk``              89.0 / 103.6     96.3
``bic_top``   SS, ``clk``              367.5 / 419.2    393.3
``bic_top``   TT, ``clk``              288.8 / 328.0    308.4
``bic_top``   FF, ``clk``              245.6 / 278.6    262.1
``bic_top``   SS, ``pclk``             68.6 / 82.7      75.7
``bic_top``   TT, ``pclk``             49.9 / 60.1      55.0
``bic_top``   FF, ``pclk``             41.0 / 48.0      44.5
============  =======================  ===============  ================

The report that gave the late ``pclk`` arrival could not be read at SS and TT, so there it
is twice sign-off's mean less the early arrival. At FF, where it was read, the two ways
agree to 1 fs.

The model's slack at each port was then compared with sign-off's slack list (``sta.tsv``
of the func timing runs at SS, TT and FF), and with the same layout timed port by port in
OpenROAD, because the sign-off list keeps only the worst path of each endpoint. Where the
list has a port's path, the OpenROAD timing equals it to 0.05 ps.

Port slacks in ps, func mode:

============  ==================  ======  ======  =======  =============  =======  ==============
level         port                check   corner  model    sign-off list  layout   model - layout
============  ==================  ======  ======  =======  =============  =======  ==============
``bic_tile``  ``rb_tap_l[19]``    setup   SS      241.7    239.3          239.3    +2.4
``bic_tile``  ``rb_tap_l[19]``    setup   TT      301.0    298.8          298.8    +2.2
``bic_tile``  ``rb_tap_l[19]``    setup   FF      331.4    329.2          329.2    +2.2
``bic_tile``  ``rb_tap_l[19]``    hold    SS      64.7     65.4           65.3     -0.7
``bic_tile``  ``rb_tap_l[19]``    hold    TT      40.0     41.1           41.1     -1.1
``bic_tile``  ``rb_tap_l[19]``    hold    FF      27.0     28.5           28.5     -1.6
``bic_tile``  ``seq_inv_first``   setup   SS      183.2    234.3          181.8    +1.4
``bic_tile``  ``res_dec_l[3]``    setup   SS      265.5    266.4          266.4    -0.8
``bic_tile``  ``res_dec_l[3]``    setup   TT      315.9    317.3          317.3    -1.4
``bic_tile``  ``res_dec_l[3]``    setup   FF      344.4    346.2          346.2    -1.8
``bic_tile``  ``res_dec_l[3]``    hold    SS      121.3    119.2          119.2    +2.2
``bic_tile``  ``res_dec_l[3]``    hold    TT      80.3     78.3           78.3     +2.0
``bic_tile``  ``res_dec_l[3]``    hold    FF      57.5     55.5           55.5     +2.0
``bic_top``   ``in_valid``        setup   SS      48.1     87.7           47.5     +0.6
``bic_top``   ``in_valid``        setup   TT      132.5    168.3          132.3    +0.2
``bic_top``   ``in_valid``        setup   FF      177.3    209.6          177.3    +0.0
``bic_top``   ``in_data[188]``    hold    SS      75.9     72.6           72.6     +3.2
``bic_top``   ``in_data[188]``    hold    TT      44.7     41.6           41.6     +3.1
``bic_top``   ``in_data[188]``    hold    FF      26.1     23.2           23.2     +2.9
``bic_top``   ``out_data[63]``    setup   SS      128.2    128.9          128.9    -0.6
``bic_top``   ``out_data[63]``    hold    FF      69.5     69.5           69.5     +0.0
``bic_top``   ``apb_pwrite``      setup   SS      4492.3   4847.3         4491.5   +0.8
============  ==================  ======  ======  =======  =============  =======  ==============

Over all compared ports (the tile's 406 timed ports, and the top's 902 stream and APB ports
that have a path), the model stays within 3.2 ps of the layout's own timing. The largest
difference, in ps, for each kind of check:

============  ======  ============  ===========  =============  ============
level         corner  input setup   input hold   output setup   output hold
============  ======  ============  ===========  =============  ============
``bic_tile``  SS      2.5           0.7          1.3            2.5
``bic_tile``  TT      2.2           1.2          1.6            2.2
``bic_tile``  FF      2.2           1.7          1.9            2.2
``bic_top``   SS      1.8           3.2          0.6            1.5
``bic_top``   TT      2.2           3.1          0.9            1.4
``bic_top``   FF      2.3           2.9          0.8            1.2
============  ======  ============  ===========  =============  ============

Differences over 5 ps
---------------------

Every difference over 5 ps is against the sign-off list, never against the layout's own
timing of the same port. The list keeps only the worst path of each endpoint, so where a
port's worst path ends at a register whose own worst path starts elsewhere, the list shows a
later path of that port. ``seq_inv_first`` at SS is listed at 234.3 ps, while its worst
path, into ``u_control.parity``, has 181.8 ps in OpenROAD and 183.2 ps in the model. At the
top this holds for ``in_valid`` (87.7 ps listed, 47.5 ps into ``u_input.in_ready``) and the
APB inputs (up to 555 ps, all with over 4.2 ns of slack at the 10 ns pclk).

The first wrapper run left the derates out, and the outputs then read up to 20 ps better
than sign-off in setup and 23 ps in hold at SS, and 10 and 13 ps at FF. The models'
clock-to-output arcs are the nominal delays, so a user that does not derate the model's
instance gets clock-to-output about 5% short for setup and 5% long for hold.

The top was signed off with the tile's abstract views, which the router extracted with
more capacitance and no vias. Against those, the hand-off tile models give clock-to-output
up to 10.6 ps shorter at SS (3.9 ps at FF), and input checks within 2.5 ps.

Timed in OpenROAD through the hand-off tile models, on the same DEF, SPEF and SDC, the top's
worst slacks stay as sign-off read them with the abstract views (setup +9.3 ps at SS, hold
+7.0 ps at FF), since neither worst path touches a tile. Paths through the tiles' pins move
as follows:

=========================  ======  ==============  ===============
paths                      corner  abstract views  hand-off models
=========================  ======  ==============  ===============
setup, out of the tiles    SS      +49.3 ps        +58.2 ps
setup, into the tiles      SS      +10.8 ps        +13.4 ps
hold, at the tiles' pins   SS      +57.3 ps        +57.0 ps
hold, at the tiles' pins   FF      +16.3 ps        +16.8 ps
=========================  ======  ==============  ===============

The hold rows count paths through any tile pin, the clock pins included, so they do not
tell paths into a tile from paths out of it.

Layout stages and make
======================

In a build folder of its own, ``make handoff`` wanted to rebuild layout stages for four
reasons:

* The content stamps (``inputs.sha``) list their inputs by path, and the stage outputs among
  them carry ``$(BUILD)``. A copy of ``build/`` used with another ``BUILD`` therefore gets a
  new stamp at every stage from the floorplan on. The copies here had their stamps rewritten
  to the new folder, with their dates kept.
* Commit 92f712b changed ``flow/final.tcl``, an input of the final stage, so the final stage
  of both levels, their GDS and the tile's abstract views are out of date in every build
  folder, ``build2`` included.
* Commit d239de1 changed ``flow/abstract.tcl`` and made ``flow/extract.tcl`` an input of the
  abstract views.
* Commit ae8f326 changed the top's repair margins in ``flow/settings/bic_top.tcl``, an input
  of every stage of the top.

The runs used ``-o`` on both final databases, which keeps them and everything made from
them, but make still brings the stages before them up to date. In the last run it therefore
built the tile's abstract views and the top's stages from the floorplan to the routed-layout
repair again in the scratch folder, and wrote the tile's GDS again from the same database
(with the same hash), which took 11 of the run's 14 minutes. Neither final database was
rebuilt, so every view comes from the layouts that sign-off passed, but the scratch folder
now holds a top whose earlier stages do not match its final database. ``build2`` was not
touched.

Not done and open
=================

* The port comparison is now ``make handoff-check`` (see run ``handoff-f971b51``). The
  scripts for the reference arrivals, the sign-off list and the top's timing through the
  tile models stayed outside the repository. Only the ``func`` mode is compared.
* The top's model reads the reset inputs' slack 36 to 56 ps larger than the layout, so
  ``make handoff-check`` fails on them (see the resets of the top, above).
* The top's model sessions warn that path exceptions with ``-to`` or ``-through`` are left
  out of a model (the pclk and clk crossings' ``set_max_delay``), so those arcs may be too
  tight. The APB input arcs compared here agree with the layout.
* ``xf_out_l[11]`` and ``xf_out_r[11]`` of the tile are tied low and have no arcs.
* The models keep ``scan_en`` free, so its setup arc holds the shift paths (about 1 ns in the
  tile) and is valid only at the 10 ns shift clock.
* The SDC files source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) and name registers
  inside the level as reference pins, so they serve the level's own netlist, not its model.
* The top's power pins on M9 reach 9 nm past the top and bottom edges of the block.
* No LEF or GDS was read by a chip-level tool, and the manifest does not check the LEF,
  netlist or Liberty beyond their checksums.
* The views that were compared came from an earlier run of the same scripts at commit
  1bbc880, whose tree held other work in progress. Only the SS models were timed again after
  the recorded run.
