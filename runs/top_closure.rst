Routing and timing closure of the top
=====================================

Runs ``top-fa359e2`` to ``top-945379d``: ``bic_top`` taken from synthesis to its final
database with ``make gds-bic_top`` on 6 threads, against the tile's views of run
``tile-02c430e``. Each run of the whole top took 3 to 5 minutes, so every fix below was
judged on a full route. The figures are the flow's own, on extracted wires after the
final stage, unless a line says otherwise.

Tile pins and memory pins
-------------------------

The first route of this series (the macros back on the 0.27 um row grid) stopped on 873
memory pins without access, since the row grid left the memories' M4 pins between the
top's tracks. Unmirrored macros now sit on multiples of 2.16 um, where rows and M4 tracks
meet. The next route ran to its end with 9,228 violations, 8,392 of them at the tile
edges::

    Metal Spacing M5  7483    Short M6  1029    (y = 101.8 and 231.1 um)

The abstract's blockage counts as wide metal, and M4 to M6 keep 0.072 um from wide metal
(the technology LEF's spacing table), while ``flow/lef_pin_access.py`` cleared only
0.06 um beside each pin. Every wire on a pin was then in a spacing fault, and the router
took the via to M6 instead. With 0.08 um the top routed with no violation.

Memory clocks and hold
----------------------

The memory clock pins joined the nearest register leaf after the tree. The leaf buffer
then drove the pin's 25 fF and a long wire, and the memories were clocked up to 626 ps
after the clock edge against 430 ps for the registers next to them. Hold repair put
14,346 buffers into the memories' inputs, and the write data from the sequencer missed
setup by 69 ps through ten of them. Each memory clock pin now has its own BUFx12 beside
the pin, driven four tree levels above the leaf, which clocks the memory about 50 ps
ahead of its registers and covers its 50 ps hold time. The hold margin of the top's
repair went from 12 to 5 ps, since the new ECO stage repairs hold again on extracted
wires.

Scan chain ends
---------------

Each clk chain ended on its second tile, and tile 7 in the north-east corner drove
``scan_out[3]`` at the south-center pins straight across the die (-73 ps in the
functional mode). The strip's segment of each chain now follows the tiles, so every
chain ends on a strip flop. The own scan check then found the tile's old output net
still named after the port, which a netlist written from the layout joined to the port
again; the stitch renames it.

Networks, sequencer and the synthesis estimate
----------------------------------------------

After the tree the networks missed by 40 to 60 ps, the sequencer's broadcasts by about
50 ps and ``in_valid`` to the beat register's clock gate by 72 ps. Synthesis missed the
same paths by up to 94 ps, and it sized the networks' adders against an estimate that
read them some 60 ps better than the placed layout. The RTL changes of commits d7f1c85,
ab73650, 64e123b and d4196d0 decode the sequencer's conditions a cycle early, enable the
beat gate from ``in_valid`` alone, and give the twiddle multiplies' input registers a
copy for each product, with no change of any cycle. With the derated estimate (0.1) in
the synthesis script the worst synthesis slack went from -93.9 to -6.5 ps for 0.5% more
area.

Port registers
--------------

The output registers sat next to the beat registers in the middle of the strip, 300 um
from the east pins, and the output ports missed by 60 ps. The flow now holds them in a
12 um band along the east pins. On the west side a 12 um band for the input beat register
left its far bits 8 ps short on the way to the far half of the strip, and no band left the
input ports 23 ps short, so the west band is 40 um wide.

Results
-------

============================  ==========  ==========  ==========  ==========  ==========
figure                        fa359e2     4555267     945379d     97d219e     e875acd
============================  ==========  ==========  ==========  ==========  ==========
router violations             9,228       0           0           0           0
hold buffers after the tree   14,346      11,385      7,894       7,894       n/a
setup after the tree          -62.3 ps    -72.3 ps    -58.8 ps    -58.8 ps    -77.6 ps
setup, final                  n/a         -60.4 ps    -8.3 ps     +18.1 ps    -32.4 ps
setup TNS, final              n/a         -16,567     -9.6        0           -2,588
hold, final                   n/a         +2.5 ps     +4.4 ps     +6.3 ps     +1.2 ps
============================  ==========  ==========  ==========  ==========  ==========

Sign-off's timing of run ``top-945379d`` (``--only slack,electrical``) read setup at
-15.1 ps, 7 ps worse than the flow's -8.3 ps, and hold at +3.6 ps; 12 of 47,247
endpoints missed, all on the input beat's paths. The ECO stage therefore aims 12 ps above
the clock, and run ``top-97d219e`` met it with +18.1 ps in the flow's timing.

That result did not repeat. Packing the register arrays (commit 01161e4, for the sign-off
RTL reader) changed no function, and synthesis met 0.680 ns by +12 ps, but the placement
drawn from the new netlist left the input beat's far bits, the output load strobe and the
tap read select 77 to 102 ps short. The load strobe now sits in the east band, the tap read
select has two cycles (with an assertion), and the memories are clocked three tree levels
up; run ``top-e875acd`` ends at -32.4 ps, in the networks' rank and pre-add stages
(450 to 560 ps of logic with 6 to 17 ps of skew against them) and at the output stage's
clock gate enable, whose gate is clocked 120 ps before the strobe's register. The top is
not closed: the layouts of this series show the outcome moving by some 50 ps from one
synthesis to the next, and the remaining stages need either more depth cut from the
networks at the same latency or the gate enables registered next to their gates.

Output gate and repair effort
-----------------------------

The whole sign-off run ``top-e875acd`` missed setup by 39.3 ps on ``out_ready`` into the
enable of the output register's clock gate. The gate is clocked 120 ps before the registers
that the port's budget counts from, and its cell asks 72 ps of setup. The gate now opens on
registered state while the first beat waits, and ``out_ready`` picks the second beat at the
448 register inputs (commit af4d1d6). The networks' rank 3 and pre-add stages, 20 to 23 ps
short in that run, were left as they are: the place-and-route tool's logs showed that setup
repair had stopped at every stage with two thirds of the core's room unused, because its
default price of area outweighed the gain.

Three layouts from the same netlist, each taken through sign-off's timing checks
(``--only slack``), separated the two causes:

============================  ===========  ===========  ===========
figure                        top-w2c      top-w2a      top-w2b
============================  ===========  ===========  ===========
price of period, effort       default      20, normal   20, high
setup, flow's reading         -3.3 ps      -0.2 ps      +15.9 ps
setup, sign-off, slow corner  -8.8 ps      -12.7 ps     +21.3 ps
endpoints missing setup       2            7            0
hold, sign-off                pass         pass         +4.4 ps
============================  ===========  ===========  ===========

The higher effort also places new logic again after each repair, and that is what closed
the networks' stages. The layout of ``top-w2b`` is the one that commit 7ff5bb9 builds, byte
for byte. A price alone (``top-w2a``) met the flow's reading but not sign-off's, which
reads the long input-beat and load-strobe nets 5 to 12 ps slower than the flow.

Static drop
-----------

Sign-off's drop analysis of ``top-e875acd`` put the worst VDD point at a decision register
file, 4.22%. Each register file draws 8 mW, all of it from its two clock pins, on a
quarter of an SRAM's width, and the top's grid left one M5 strap of each rail over it,
which carried the whole current. Register-file M5 straps every 1.08 um took the drop to
2.96% on VDD in ``top-w2a`` and VSS under the 2.2% share.

What remained was in the M6 and M7 straps above the register files and in the 20 um to the
nearest VDD bump. We ran the place-and-route tool's own drop analysis on floorplans with the
memories' powers alone, which read 3.08% where sign-off read 2.96%: a second M8 and M9 strap
for each rail between the bump straps gave 2.63%, and moving the bump grid so that a VDD and
a VSS bump stand equally far from the register files gave 2.50%. Neither met 2.2%, and
neither is in the layout.

Memory clock gates
------------------

The memories draw all of their power on their clock edges, and their clocks ran in every
cycle: the idle run's power check on ``top-w2b`` read 52.7 mW, 48.8 of it in the ten
memories. Each memory clock pin now has a gate that opens only for that port's access
(commit fde78df). The first layout with the gates (``top-w3a``) missed setup by 134 ps,
because the placer left the gates far from the memory pins and each drove its pin through
220 ps of wire. The tree stage now puts each gate beside its pin, in the ICGx3 size, with the
memory's buffer beside the gate and one tree level higher to take back the gate's delay
(commit 8d0a209). That layout, ``top-w3``, is the one that commit 936ac3f builds.

The power check had also averaged whole bench runs, start-up and drain included, so it read
the design's logic at about a tenth of its load. It now takes the stretches that the bench
prints for its steady workload and its idle run (commit 432155e).

============================  ===========  ===========
figure                        top-w2b      top-w3
============================  ===========  ===========
setup, flow / sign-off        +15.9/+21.3  +12.7/+12.6
hold, sign-off                +4.4 ps      +3.0 ps
full-load power (window)      not run      72.0 mW
memories at full load         n/a          15.9 mW
idle power (window)           52.7 mW (1)  5.23 mW
static drop VDD / VSS         2.96% (2)    1.31% / 1.14%
============================  ===========  ===========

(1) averaged over the whole idle run. (2) ``top-w2a``, same grid, power averaged over the
whole workload run.

The gated layout passes sign-off's timing in every mode and corner, its drop analysis on
both rails and its power check, and its routed netlist proves equal to the RTL. The gate
simulation of that sign-off run failed in every run from a random start, on the tile's
reorder assertion at the first clock edge: the assertions sampled a random local reset as
released. The top testbench now turns the design's assertions on once ``rst_n`` has been low
for its minimum length (commit dcc89e0); rebuilt from sign-off's command lines, its runs of
``workload``, ``idle`` and ``midpair`` pass on the synthesized netlist from two random
starts. The whole run of ``top-936ac3f`` repeats all of these.

Port register skew
------------------

The whole run of ``top-936ac3f`` failed one item: sign-off wants every register on a port
path clocked within 34 ps (5% of the period) of the mean clock arrival at the top's
registers, at every corner, and the 448 output registers came 37.1 ps after it at SS. The
tree builder had hung the output stage's clock gate on a leaf of the register tree, and the
gate then drove three levels of its own (a BUFx12 and two levels of BUFx8), so those
registers sat a gate and a leaf below the others. The tree stage now takes that gate's clock
one buffer higher up the tree (``port_clock_gates`` in the top's settings) and prints the
port registers' spread around the mean at each corner.

The first run with the change (``top-p1``, not committed) missed setup by 100 ps after the
ECO stage, on paths that the change does not touch: the sequencer's broadcast to the tiles
and the output stage's ``out_ready`` fan-out. The route stage's log showed the cause. On
global-route wires the layout read -45 ps; design repair then resized loads down to sharpen
edges over the tiles and took it to -563 ps, past the 8% of the period above which setup
repair no longer pays higher prices (RSZ-9962), and setup repair stopped at -165 ps. The
run before it had gone through the same step from -13.7 ps and recovered. Two probes from
the same tree, in the route stage's own session: setup repair, design repair, setup repair
gave +2.8 ps at global route and no slew or load violation; setup repair alone gave
-11.1 ps. The top now repairs setup first (``route_setup_first``); the tile leaves it off.

=================================  ============  ============
figure                             top-936ac3f   top-72c45d2
=================================  ============  ============
setup at global route, repaired    +3.8 ps       +2.8 ps
setup / hold, flow's final         +12.7/+2.3    +16.8/+2.8
output registers after the mean    +37.1 ps (1)  +3 ps (2)
furthest port register             +37.1 ps (1)  +31.1 ps (2)
=================================  ============  ============

(1) sign-off's clocks check, SS. (2) the flow's extraction of the final layout, SS, read by
``flow/port_clock.tcl``'s report; the furthest is ``out_valid``, on a leaf of the tree.

Tile grid, hold on a scan link and the spread across levels
-----------------------------------------------------------

The tile's new grid (commit 3f8a048) changed the tile's views, so the top was built again
from synthesis (4 minutes of flow time). Its timing and clocks checks (``--only slack,clocks``,
run ``top-timing1``) passed the port register skew at 31.3 ps at SS but missed hold at FF by
2.2 ps in both modes, at one endpoint: the scan input of a memory staging register, fed from
a register of another staging group whose clock gate sits on another branch, 50 ps apart.
The flow's own extraction read +4.8 ps on that layout, so sign-off, which extracts the fast
corner at minimum RC, read it 7 ps worse. The top's routed-layout repair now aims 10 ps
high for hold (``eco_hold_margin``), and the flow reads +9.9 ps.

The flat check on that layout then failed the spread of clock arrival over both levels,
122.5 ps against 120 ps at SS (insertion 458.9 ps). Its new list of every register's
arrival showed what set it: the two latest registers were reset pipeline stages next to
tiles 0 and 1 (458.9 and 457.8 ps late), 13 ps after the next register, and the earliest
were the 448 output registers at 336.4 ps, behind the output gate that the tree stage takes
from one level higher. The tree stage now takes every register that it finds more than
30 ps after the top's mean at SS from the net above its leaf buffer
(``late_register_limit``); that moved thirteen registers, among them ``out_valid`` and
``out_first``, which had also set the port register spread.

=================================  =====================  =====================
figure                             commit b651cab         commit a75aa78
=================================  =====================  =====================
flow setup / hold, final           +12.3 / +9.9 ps        +6.5 / +9.9 ps
furthest port register, flow, SS   +33.6 ps (out_valid)   -26.9 ps (out_data)
flat spread over both levels, SS   122.5 ps               102.1 ps
flat insertion, SS                 458.9 ps               438.9 ps
flat setup / hold (SS, FF)         +11.9 / +9.9 ps        +6.5 / +10.0 ps
=================================  =====================  =====================

An earlier version of this record named a recovery path as the flow's worst setup path on
the new layout. That path only heads the final report's first path group, with 400 ps of
slack. The worst setup path was the one sign-off found, below.

Hold buffers on a memory read path
----------------------------------

Sign-off's worst setup path on the layout of commit a75aa78 (+0.6 ps at SS, run
``top-a75aa78``) runs from the read data of a ``tap`` SRAM to the channel read register
``rb_tap[85]``. After the SRAM's 240 ps of clock-to-output, fourteen buffers carry the bit
some 270 ps across the strip to an AO221 that chooses between the SRAMs and the staging rows,
and then two hold buffers (35 ps at SS) stand between that gate and the register. The
register's clock comes 50 ps after the staging rows' through its own gate, so the short
paths from the staging rows need hold buffers. The route stage's hold repair had put two
at the register's input and more on the staging rows' branches later. With all of them the
staging branches kept 43.5 ps of hold at FF, so the two at the input only delayed the SRAM's
path. 656 of the 768 ``rb_tap`` inputs had a hold buffer in front.

The ECO stage now ends with a step that takes out such buffers. It looks at every hold
buffer on a path within 22 ps of setup (``eco_trim_setup_limit``), worst first, and removes
it where the hold slack through it, less its own delay at FF, stays at 15 ps or more
(``eco_trim_hold_limit``). The touched nets are routed again and extracted. On this layout
it removed 69 of 94 such buffers.

The stage's first report read 62.6 ps of setup and -25.6 ps of hold, because the timer saw
no wires after the extraction. It now extracts for timing and reads -2.2 and +2.0 ps, the
figures that the repair itself starts from.

=================================  =====================  =====================
figure                             commit a75aa78         commit 8efa8b1
=================================  =====================  =====================
flow setup / hold, final           +6.5 / +9.9 ps         +8.0 / +9.9 ps
sign-off setup SS / hold FF        +0.6 / +7.0 ps         +9.3 / +7.0 ps (1)
hold buffers removed at the end    none                   69 of 94
=================================  =====================  =====================

(1) ``signoff run signoff/bic_top.toml --only slack`` on a scratch build whose final DEF is
the same file (same SHA-256) as the one the Makefile builds from commit 8efa8b1.

Sign-off's worst setup paths are now ``rb_tap[98]``, ``rb_tap[104]`` and ``rb_tap[119]``
from the stage register ``channel_from_stage[0]`` (+9.3 to +10.7 ps) and ``eq_tap[85]`` from
the same SRAM (+10.3 ps). The worst hold path is unchanged: ``eq_tap[345]`` to
``result_z[342]`` at +7.0 ps at FF.
