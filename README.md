# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers.

**The design is not signed off.** The tile passes every sign-off check but its control mutants. The top is
routed with no violation, proves equal to its RTL and has a GDS, but it misses setup by 39 ps in sign-off,
its static drop is over its share, and its first whole sign-off run was stopped in DRC (runs/top_signoff.rst).

![bic_top, routed (run top-e875acd)](doc/images/bic_top.png)

## Targets and results

Figures come from the whole sign-off runs of `make signoff` on commit e875acd (runs `tile-e875acd` and
`top-e875acd`) unless the row names another run; `runs/` holds their records.

| target | limit | result | run |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | sign-off bench |
| pass latency | at most 112 cycles | 99 | sign-off bench |
| tile setup, SS, 5% OCV | slack at least 0 | +13.2 ps | tile-e875acd |
| tile hold, FF | slack at least 0 | +7.2 ps | tile-e875acd |
| tile DRC, LVS, IR (0.3%), gate simulation | pass | pass | tile-e875acd |
| tile coverage | 90% lines and branches | 100% and 100% | tile-e875acd |
| tile mutants | 26 of 30, control 14 of 20 | 26 of 30, control 10 of 20 (open) | tile-e875acd |
| top routing | no violation | 0 router violations | top-e875acd (flow) |
| top setup, SS | slack at least 0 | -39.3 ps, 155 endpoints (open) | top-e875acd |
| top hold | slack at least 0 | pass at every corner | top-e875acd |
| top static IR drop | at most 2.2% | 4.22% VDD, 3.16% VSS, from the drop logs (open) | top-e875acd |
| top LVS, equivalence, crossings, coverage, mutants | pass | pass | top-e875acd |
| SLVT share | at most 32% | 16.6% of all cells, tiles included | own check, layout of top-945379d |
| flops behind a clock gate | at least 95% | 97.9% of 83,418 | own check, layout of top-945379d |
| idle power | at most 15% of full load | not measured (open) | |
| insertion, skew across levels | 650 ps, 120 ps | 302 ps, 118 ps, flat hold -22 ps (open) | own check, layout of top-945379d |
| tile utilization | 66% | 65.9% at floorplan, 69.6% routed | tile-02c430e |
| cells | tile 34,000, top 70,000 planned | 24,966 and 67,496 synthesized | tile-e875acd, top-e875acd |

`runs/top_signoff.rst` says which checks of the top's whole run ended, which did not, and why.

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the testbench with ten
runs checked against the model and the tile's own testbench, the schedule with no port conflict, the tile to
GDS with every sign-off check but its control mutants, and the top to GDS with a clean route, equivalence to
its RTL and scan chains that the own check shifts through.

Open, each with its figure in `signoff/pending`: the top's setup timing, the control mutants of both levels
(survivors that change no output in any run, listed with reasons in doc/verification.rst), and the top items
that its whole run reports in `runs/top_signoff.rst`.

RTL freeze: the RTL is frozen at commit 0b942a5. A later change of the RTL needs a reason from a report, a review
or a failing test, named in its commit message; a6f10d9 (assertions only, for the top's gate simulation) is the
one so far.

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
