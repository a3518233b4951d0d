Whole sign-off run of the tile
==============================

Run ``tile-e875acd``: ``make signoff`` on commit e875acd, which rebuilt nothing of the tile
(its layout is byte for byte that of run ``tile-02c430e``) and ran ``signoff run
signoff/bic_tile.toml -j 4 --record`` on the routed tile, in 26 minutes. The tile's own
testbench (``tb/bic_tile_tb.sv``) ran as an extra bench beside the top's bench.

The verdict was FAIL only because two rows of the pending list no longer had anything
under them (branch coverage and the run record), and those rows are now removed. With the
list as committed after the run the verdict is OPEN, on one item::

    OPEN  mutants      1 of 2 items passed
          fail control: 50 % (at least 70), 10 of 20 caught (5 others proved equivalent)
    PASS  coverage     25 of 26 items passed
          note: lines: 100.0% by the design's own bench alone
          note: branches: 100.0% by the design's own bench alone

==========================  ======================  ======================
check                       tile-02c430e            tile-e875acd
==========================  ======================  ======================
setup, SS                   +13.2 ps                +13.2 ps
hold, FF                    +7.2 ps                 +7.2 ps
power (top's workload)      2.23 mW                 2.23 mW
static IR drop              0.22%                   pass (limit 0.3%)
branch coverage             87.96%                  100% (22 ROM arms excluded)
mutants, all modules        25 of 30                26 of 30
mutants, control            6 of 20                 10 of 20, 5 equivalent
DRC, LVS, gate simulation   pass                    pass
==========================  ======================  ======================

The DRC deck ran on 36 of the die's 70 windows, as the command draws them, and 14,880
markers in 11 rules that stock blocks break too were not judged. The RTL comparison is not a
full proof: 1,275 of 11,906 compare points rest on 20,000 random cycles. LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck.

Run tile-eb7029a: signed off
----------------------------

Run ``tile-eb7029a``: ``signoff run signoff/bic_tile.toml -j 4 --record`` on commit eb7029a,
whose tile layout and timing views are byte for byte those of ``tile-e875acd``. The tile's
testbench now checks that each clock gate opens only in its stage's cycles or in the local
reset, and drives initial-slicing rows (commit 495b732). The top's RTL, which the tile's
bench runs around it, has the memory clock gates and the testbench's power-on change. The
verdict::

    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1320 s
    SIGNOFF PASS bic_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==========================  ======================  ======================
check                       tile-e875acd            tile-eb7029a
==========================  ======================  ======================
setup, SS                   +13.2 ps                +13.2 ps
hold, FF                    +7.2 ps                 +7.2 ps
power (top's workload)      2.23 mW                 2.23 mW
static IR drop              pass (limit 0.3%)       0.22%
coverage, lines/branches    100% / 100%             100% / 100%
mutants, all modules        26 of 30                29 of 30
mutants, control            10 of 20, 5 equivalent  18 of 20, 5 equivalent
DRC, LVS, gate simulation   pass                    pass
==========================  ======================  ======================

The notes above on DRC windows, unjudged markers, the RTL comparison and LVS hold for this
run too. The three mutants that survive are listed with their reasons in the verification
document.

Third whole sign-off run of the tile
------------------------------------

Run ``tile-7c82302``: ``signoff run signoff/bic_tile.toml -j 4 --record`` on commit 7c82302,
in 28 minutes, on the tile layout that ``tile-eb7029a`` and the top's whole run
``top-72c45d2`` read (a clean checkout of that commit rebuilds both levels' final DEF byte
for byte). Since ``tile-eb7029a`` the tile's configuration takes its power over the bench's
steady full-load stretch (commit 723be2f), and the tile's whole run had not been repeated
with it. The verdict::

    FAIL  ir           0 of 2 items passed, 1005 s
            fail drop/VDD: 0.34771 % (at most 0.3), 2.43 mV at clkbuf_leaf_7_clk (52.218, 71.01)
            fail drop/VSS: 1.5776 % (at most 0.3), 11 mV at input1777 (22.491, 0)
    SIGNOFF FAIL bic_tile (not signed off): 25 passed; failed: ir; not applicable: frozen,
    macros, antenna, rebuilt, levels, goals, faults, record

Every other check gives the figures of ``tile-eb7029a`` (setup +13.2 ps, hold +7.2 ps,
coverage 100%, mutants 29 of 30 and 18 of 20). The power is 11.84 mW over the steady
stretch against 2.23 mW over the whole bench, and the drop grows with it. On VDD the peak
sits at a leaf clock buffer inside the tile; on VSS it is four times as deep and lies at an
input buffer of the row on the pin edge (y = 0). The final DEF shows why: that row's VSS
rail runs along the die edge, and the M5 straps stop 0.25 um short of it, clear of the
tile's M3 and M5 pins on that edge, so the rail reaches the grid only through the vias at its
two ends (x = 0.3 and 59.7 um), and the row's current runs up to 30 um along M1 and M2.
Candidates, none tried: a band without rows along the pin edge, or M4 stitches from that
rail up to the straps between the pins. The item is pending. The
top's whole run ``top-72c45d2`` counted each tile at the 2.23 mW of the earlier tile run in
its own power and drop, so its drop of 1.27% is optimistic by the tiles' share.

A probe after that run, in a scratch checkout of commit ea82377 and not committed, took the
row along the pin edge out of the floorplan (no row between y = 0 and 0.27 um) and halved
the pitch of the tile's M5 and M6 straps from 5.4 to 2.7 um. The tile then routed with no
router violation, setup +11.5 ps and hold +5.6 ps in the flow's reading, and
``signoff run signoff/bic_tile.toml --only power,ir`` read 11.95 mW and a drop of 0.1997% on
VDD and 0.1787% on VSS, both under 0.3%. The layout of that probe was not signed off, and
the top was not rebuilt on it: taking it over means a new tile and top layout and new whole
runs at both levels.

Fourth whole sign-off run of the tile
-------------------------------------

The probe's two changes went into the tile's settings in commit 3f8a048: a row keep-out along
the pin edge (``row_keep_out``, applied by the floorplan) and the M5 and M6 straps at 2.7 um.
The tile's layout from synthesis took 35 seconds of flow time and routed with no router
violation. A power and drop run (``--only power,ir``) on it read 0.1997% on VDD and 0.1787%
on VSS, and a whole run without ``--record`` passed every check but ``record``, whose
figures had moved more than 2% from the last record.

Run ``tile-0be3791``: ``signoff run signoff/bic_tile.toml -j 4 --record`` on commit 0be3791,
whose tile files are those of the grid change with the testbench's twelve runs, in 25
minutes::

    PASS  ir           2 of 2 items passed, 1077 s
    PASS  bench        15 of 15 items passed, 1169 s
    PASS  gatesim      24 of 24 items passed, 1233 s
    PASS  mutants      2 of 2 items passed, 1493 s
    SIGNOFF PASS bic_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

==========================  ======================  ======================
figure                      tile-7c82302            tile-0be3791
==========================  ======================  ======================
setup, SS                   +13.2 ps                +16.9 ps
hold, FF                    +7.2 ps                 +4.3 ps
power, full load            11.84 mW                11.94 mW
static drop VDD / VSS       0.348% / 1.578%         0.200% / 0.179%
utilization, routed         69.6%                   70.2% (one row fewer)
coverage, lines / branches  100% / 100%             100% / 100%
mutants, all / control      29 of 30 / 18 of 20     29 of 30 / 18 of 20
==========================  ======================  ======================

The VDD peak is now at a repair buffer in the interior (10.1, 73.7) and the VSS peak at the
root clock buffer (24.3, 45.9), so no edge row stands out. The hold figure at FF fell by
3 ps with the new placement. It stays above zero, and the flat check at the top reads hold
inside the tile copies again (doc/own_checks.rst). The idle power run on the same layout
(``--only power`` on the idle run, ``build/signoff/bic_tile.idle``) read 0.936 mW.

Run ``tile-23ab2d9``: ``signoff run signoff/bic_tile.toml -j 4 --record`` on commit 23ab2d9,
whose tile layout is that of commit 0be3791 and whose testbench has the bank hold check of
apb_traffic, in 23 minutes::

    PASS  bench        15 of 15 items passed, 805 s
    PASS  ir           2 of 2 items passed, 938 s
    PASS  mutants      2 of 2 items passed, 1389 s
    SIGNOFF PASS bic_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
    levels, goals, faults, record

Every figure of ``tile-0be3791`` repeated: setup +16.9 ps at SS, hold +4.3 ps at FF,
11.945 mW at full load, drop 0.200% and 0.179%, coverage 100% and 100%, mutants 29 of 30
and 18 of 20.

Release run
-----------

Run ``tile-release-23ab2d9``: ``signoff run signoff/bic_tile.toml --release -j 4 --out
build/signoff/tile-release`` on the same commit and layout, in 22 minutes. It failed on its
mutants alone::

    FAIL  mutants      0 of 2 items passed, 1334 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            fail control: 30 % (at least 70), 6 of 20 caught (5 others proved equivalent)
    SIGNOFF FAIL bic_tile (not signed off): 26 passed; failed: mutants

At a release the tile's mutants count by the design's own bench, the top-level testbench,
alone. The tile's own testbench, whose gate check catches the mutants that open a stage's
clock gate in cycles where the specification keeps it closed, counts only outside a
release, as an extra bench. All 19 survivors are in ``bic_tile_control``. Most hold a
stage's clock gate open in cycles where the specification keeps it closed (the enables of
the twiddles, the squarer, the padding, the stage inputs and outputs, the configuration and
the limits), which costs clock power and changes no tile pin in a cycle that the
specification defines. Two more, ``data_rows`` inverted (98) and ``valid_seen`` inverted in
``rebuild_enable`` (113), fall to the tile testbench's hold and zero-tap checks. A checker
that the top-level bench bound to each tile copy answered 16 of the 19 in a mutants-only
run, but the command's design check refuses a main bench that binds inside the design, so
it was taken out again (doc/verification.rst, Surviving mutants). The tile is therefore not
signed off at the release bars, and neither is the top, whose release run reads this one.
