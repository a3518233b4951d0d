# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers. The design is **not signed off yet**: the tile
passes timing, layout, DRC, LVS and IR in sign-off, and the top is placed and routed but not closed.

![bic_tile, routed (run tile-02c430e)](doc/images/bic_tile.png)

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench, bench commit 4e464b6 |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | same |
| pass latency | at most 112 cycles | 99 (LATENCY register and schedule model) | same |
| tile setup, SS, 5% OCV, 20 ps | slack at least 0 | +13.2 ps | tile-02c430e (sign-off) |
| tile hold, FF | slack at least 0 | +7.2 ps | tile-02c430e |
| tile DRC and LVS | no marker beyond a stock block | pass | tile-02c430e |
| tile static IR drop | at most 0.3% | 0.22% | tile-02c430e |
| tile utilization | 66% | 65.9% at floorplan, 69.6% routed | tile-02c430e |
| top setup, SS | slack at least 0 | -84 ps after the tree (open) | top-753a600 |
| top routing | no violation | 6,830 router violations at the tiles' pins (open) | top-753a600 |
| top static IR drop | at most 2.2% | not measured | open |
| insertion delay, skew | 650 ps, 120 ps | tile 157 ps, 9 ps skew; hierarchy not measured | tile-02c430e |
| SLVT share | at most 32% | 15.7% of all cells | own check, commit eb34291 |
| flops behind a clock gate | at least 95% | 97.9% | own check, commit eb34291 |
| idle power | at most 15% of full load | not measured | open |
| cells | tile 34,000, top 70,000 planned | 24,966 and 63,137 synthesized | tile-c01276b, commit 4f939a2 |

Every open item stands in `signoff/pending` with its figure. `runs/` holds the run table and a record of each
decisive run.

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the testbench with ten
runs checked against the model, the schedule with no port conflict, the tile to GDS with sign-off timing, layout,
DRC, LVS, IR, equivalence and gate simulation passing. Open: the tile's control mutants and branch coverage, the
top's timing after the clock tree, its detailed routing at the tile pins, the top's whole sign-off, the idle power
ratio, flat timing and the clock figures across the hierarchy, and RTL freeze.

## Building and testing

    make ci                          # landing checks: model, function sign-off, flow to global route, early sign-off
    make gds-bic_tile abstract-bic_tile
    make route-bic_top
    make own-checks                  # the project's own checks (doc/own_checks.rst)

The tools each step needs are listed in `tools/README.rst`. The sign-off command `signoff` (configurations in
`signoff/`) is required; only its SIGNOFF PASS counts as signed off. `build/` holds every generated file.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes, verification, own checks |
| rtl/ | SystemVerilog, one module per file; macro models in rtl/macros/ |
| model/ | bit-exact reference model and cycle-level schedule model |
| tb/, tests/ | testbench, generated vectors (tests/cases/), unit benches, model tests |
| constraints/ | SDC by level and mode |
| flow/, tools/ | layout stages and settings; synthesis script and the tool make include |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| checks/, runs/ | own checks; run table and records |
