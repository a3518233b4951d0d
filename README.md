# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers.

**The design is not signed off.** The tile is signed off: its whole sign-off run `tile-eb7029a` ends in
SIGNOFF PASS. The top's whole run `top-936ac3f` passes 28 checks, setup, hold, static drop, DRC, LVS and gate
simulation among them, and fails one item: the skew of its port registers, 37.1 ps against 34 ps, because the
output registers behind their clock gate are clocked late. The own flat timing check over both levels misses
hold by 12.2 ps at the fast corner.

![bic_top, routed (run top-936ac3f)](doc/images/bic_top.png)

## Targets and results

Figures come from the whole sign-off runs `tile-eb7029a` (commit eb7029a) and `top-936ac3f` (commit 936ac3f),
which read the same tile layout, unless the row names another run. The power rows come from power-only runs of
the sign-off command on the layouts of commit 936ac3f, over the steady stretches that the bench prints
(runs/top_closure.rst). `runs/` holds the records.

| target | limit | result | run |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | sign-off bench |
| pass latency | at most 112 cycles | 99 | sign-off bench |
| tile setup, SS, 5% OCV | slack at least 0 | +13.2 ps | tile-eb7029a |
| tile hold, FF | slack at least 0 | +7.2 ps | tile-eb7029a |
| tile DRC, LVS, gate simulation, coverage | pass, 90% | pass, 100% lines and branches | tile-eb7029a |
| tile mutants | 26 of 30, control 14 of 20 | 29 of 30, control 18 of 20 | tile-eb7029a |
| tile static drop | at most 0.3% | 0.22% | tile-eb7029a |
| top setup, SS, 5% OCV | slack at least 0 | +12.6 ps | top-936ac3f |
| top hold, FF | slack at least 0 | +3.0 ps | top-936ac3f |
| top static drop | at most 2.2% | 1.31% VDD, 1.14% VSS; 1.53% with the tile's 0.22% | top-936ac3f |
| top DRC, LVS, routing | pass | pass (DRC on 368 of 1,836 windows, as the command draws them) | top-936ac3f |
| top equivalence, gate simulation, crossings, coverage, mutants | pass | pass; mutants 29 of 30, control 14 of 20 | top-936ac3f |
| flat timing over both levels | setup and hold at least 0 | setup +10.2 ps (SS), hold -12.2 ps (FF) (open) | own check, layout of 936ac3f |
| insertion, skew across levels | 650 ps, 120 ps | 295 ps, 92.5 ps | own check, layout of 936ac3f |
| idle power | at most 15% of full load | 7.9%: 20.6 of 261.5 mW, the sixteen tiles included | power runs on the layouts of 936ac3f |
| SLVT share | at most 32% | 17.7% of all cells, tiles included | own check, layout of 936ac3f |
| flops behind a clock gate | at least 95% | 97.9% of 83,418 | own check, layout of 936ac3f |
| tile utilization | 66% | 65.9% at floorplan, 69.6% routed | tile-02c430e |
| cells | tile 34,000, top 70,000 planned | 24,966 and 66,066 synthesized | tile-eb7029a, top-936ac3f |

The top's port register skew is the one item of its whole run that fails (runs/top_signoff.rst).

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the testbench with ten
runs checked against the model and the tile's own testbench, the schedule with no port conflict, the tile to GDS
with SIGNOFF PASS (run `tile-eb7029a`), and the top to GDS with setup and hold met in every mode and corner,
its static drop within its share, a clean route, equivalence to its RTL, gate simulation from random starts, and
scan chains that the own check shifts through. The own checks of scan shift, reset propagation, clock gating,
SLVT share, tile utilization, insertion and skew, the drop split and the idle power ratio pass
(doc/own_checks.rst).

Open, each with its figure in `signoff/pending`: the top's port register skew (clocks), to be mended by a tree
that holds the output registers to the port registers' mean arrival in the next layout, and hold at the fast
corner in the own flat timing check, which reads the flow's parasitics where sign-off's own timing of the same
endpoints passes. The top's six control-mutant survivors are listed in doc/verification.rst; both of its draws
meet their bars.

RTL freeze: the RTL was frozen at commit 0b942a5. A later change of the RTL needs a reason from a report, a review
or a failing test, named in its commit message. Since the freeze: a6f10d9 (tile assertions, for the top's gate
simulation), af4d1d6 (the output register's clock gate enable, for setup at the slow corner) and fde78df (a
clock gate on each memory clock pin, for idle power and static drop).

## Building and testing

    make ci                          # landing checks: model, function sign-off with coverage and mutants,
                                     # both levels through detailed route, layout checks and equivalence
    make gds-bic_tile abstract-bic_tile
    make gds-bic_top
    make signoff                     # both levels to GDS, the whole sign-off at each level, idle power, own checks
    make own-checks                  # the project's own checks (doc/own_checks.rst)

The tools each step needs are listed in `tools/README.rst`. The sign-off command `signoff` (configurations in
`signoff/`) is required; only its SIGNOFF PASS counts as signed off. `build/` holds every generated file.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes, verification, own checks |
| rtl/ | SystemVerilog, one module per file; macro models in rtl/macros/ |
| model/ | bit-exact reference model and cycle-level schedule model |
| tb/, tests/ | testbenches, generated vectors (tests/cases/), unit benches, model tests |
| constraints/ | SDC by level and mode |
| flow/, tools/ | layout stages and settings; synthesis script, hooks and the tool make include |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| checks/, runs/ | own checks; run table, sign-off figures and records |
