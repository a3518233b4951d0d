Clock tree, routing and sign-off of the tile
=============================================

Run ``tile-02c430e``: ``bic_tile`` from commit 02c430e, taken from the placed tile of
run ``tile-cd18bde`` through ``make gds-bic_tile abstract-bic_tile`` on 8 threads, then
``signoff run signoff/bic_tile.toml --out build/signoff/bic_tile -j 4``.

Clock tree
----------

The tile's only clock enters at its ``clk`` pin and reaches 3,926 flops through the 30
clock gates of the RTL. The tree is built in SLVT buffers up to ``BUFx12``, with the
estimate of clock wires taken from M5 (the platform's 51 ohm/um is the M2 figure) and
the skew bounded at 20 ps, since the tree builder otherwise trades skew for slack. The
bound matters more than the slack here: the tile's latency adds to the top's trunk,
and the whole hierarchy has 650 ps and 120 ps of skew.

=========================================  =====================
tree, run tile-02c430e                     figure
=========================================  =====================
clock buffers                              139 (133 at the leaves)
depth                                      4 levels on every path
latency at placement, slow corner          170.7 to 178.6 ps, skew 8.0 ps
mean arrival, sign-off (SS / TT / FF)      156.9 / 117.4 / 96.6 ps
skew at sign-off                           9.3 ps
clock pin slew at sign-off                 29.3 ps (limit 60)
skew at port registers                     5.1 ps
=========================================  =====================

The gates see the clock about 100 ps before the registers behind them, which the
enable paths absorb (their worst setup slack stays above 100 ps).

After the tree the SDC is read again, so that the port budgets count from the mean
arrival, and setup and then hold are repaired at the slow and fast corners together,
with 12 ps of hold margin above the SDC's 8 ps uncertainty. That took 692 hold buffers
after the tree and 104 more on the global routes.

Routing
-------

Global route had 25 overflowing gcell edges in its first pass and none at the end.
Detailed routing on M2 to M6 converged in six iterations (466 markers after the first
optimization pass, 0 after the fifth), with 108,482 um of wire and 247,039 vias. No
antenna rule applies on ASAP7. The whole route stage took 28 s, the final stage with
fillers and extraction 30 s.

======================================  ==============  ===============
figure                                  placed          routed, final
======================================  ==============  ===============
setup worst slack, flow, slow           +19.3 ps        +9.9 ps
hold worst slack, flow, both corners    (ideal)         +9.0 ps
setup slack, sign-off, SS               n/a             +13.2 ps
hold slack, sign-off, FF / SS           n/a             +7.2 / +22.2 ps
cell area                               3,960 um2       4,027 um2
utilization                             68%             69.6%
router violations                       n/a             0
======================================  ==============  ===============

Views
-----

The LEF and the Liberty of each corner are written from the routed, extracted tile, one
corner to a session and with a plain 30 ps input slew in place of the driving cell. The
slow view gives the clock pin a tree path of 142 to 171 ps (max) and 123 to 151 ps
(min) over the input slews, so the top now balances against the routed tree.

Sign-off
--------

Timing (slack, corners, clocks, electrical, sdc, constrained, exceptions), layout
(placement, routing, grid, ir at 0.22% against 0.3%), DRC (no marker beyond the stock
ones), LVS, equivalence, the RTL checks, crossings, bench and power (2.23 mW) passed.
The run failed on checks that the layout cannot change, all now in
``signoff/pending``::

    FAIL  structure    constant_output: xf_out_l[11], xf_out_r[11]
    FAIL  coverage     branches: 87.958 % (at least 90), 168 of 191 covered
    FAIL  gatesim      synth/test=workload, final/test=workload: fails from ones
    FAIL  mutants      all: 83.333 % (at least 85); control: 30 % (at least 70)
    ERROR record       runs/signoff.csv has no row for bic_tile

The gate-level failure appears from an all-ones start only, on the synthesized netlist
as on the routed one, and the three random starts pass, so it lies in the RTL's reset
and not in the layout. The whole sign-off run took 20 min 51 s.
