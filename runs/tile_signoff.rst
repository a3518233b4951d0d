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
