# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers.

**Both levels end in SIGNOFF PASS on the current layouts:** the tile's whole run `tile-23ab2d9` (commit 23ab2d9,
tile layout unchanged since commit 0be3791) and the top's whole run `top-40a9a80` (commit 40a9a80, top layout of
commit 8efa8b1), which reads that tile. The project's own checks pass on the same layouts (doc/own_checks.rst).
At the command's release bars the tile fails on its mutants alone, and the top on the tile's failed release
report alone. The other weaknesses listed below remain.

![bic_top, routed (commit 8efa8b1)](doc/images/bic_top.png)

## Targets and results

Figures come from the whole sign-off runs `tile-23ab2d9` and `top-40a9a80`, unless the row names another source.
The idle power and the own checks come from power-only runs of the sign-off command on the bench's idle run and
from `make own-checks`, on the same layouts. `runs/` holds the records.

| target | limit | result | run |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | sign-off bench |
| pass latency | at most 112 cycles | 99 | sign-off bench |
| tile setup, SS, 5% OCV | slack at least 0 | +16.9 ps | tile-23ab2d9 |
| tile hold, FF | slack at least 0 | +4.3 ps | tile-23ab2d9 |
| tile DRC, LVS, gate simulation, coverage | pass, 90% | pass, 100% lines and branches | tile-23ab2d9 |
| tile mutants | 26 of 30, control 14 of 20 | 29 of 30, control 18 of 20 (with the tile's own testbench) | tile-23ab2d9 |
| tile static drop | at most 0.3% | 0.200% VDD, 0.179% VSS at 11.94 mW | tile-23ab2d9 |
| top setup, SS, 5% OCV | slack at least 0 | +9.3 ps (stage register to the channel read register) | top-40a9a80 |
| top hold, FF | slack at least 0 | +7.0 ps | top-40a9a80 |
| top port register skew | at most 34 ps of the mean | 28.8 ps (SS), 23.9 ps (TT), 20.9 ps (FF) | top-40a9a80 |
| top static drop | at most 2.2% | 1.009% VDD, 0.948% VSS, each tile at 11.94 mW | top-40a9a80 |
| top DRC, LVS, routing | pass | pass (DRC on the windows that the command draws) | top-40a9a80 |
| top equivalence, gate simulation, crossings, coverage, mutants | pass | pass; coverage 98.1% lines, 94.7% branches; mutants 30 of 30, control 14 of 20 | top-40a9a80 |
| flat timing over both levels | setup and hold at least 0 | setup +7.6 ps (SS), hold +21.9 ps (SS) and +10.0 ps (FF) | own check, layout of 8efa8b1 |
| insertion, skew across levels | 650 ps, 120 ps | 438.9 ps and 102.1 ps at SS over 83,325 registers, early and late with derates (memory clock pins 337.8 to 451.7 ps, not judged) | own check, layout of 8efa8b1 |
| idle power | at most 15% of full load | 7.78%: 20.73 of 266.44 mW, the sixteen tiles included | power runs on the layouts of 8efa8b1 |
| drop split | tile 0.3%, top 2.2%, sum 2.5% | 0.200% + 1.009% = 1.209% | own check on tile-23ab2d9 and top-40a9a80 |
| SLVT share | at most 32% | 19.33% of all cells, tiles included | own check, layout of 8efa8b1 |
| flops behind a clock gate | at least 95% | 97.91% of 83,418 | own check, synthesized netlists |
| tile utilization | 66% | 66.1% at floorplan (own check), 70.2% routed | tile-23ab2d9 |
| cells | tile 34,000, top 70,000 planned | 24,966 and 68,194 synthesized | tile-23ab2d9, top-40a9a80 |

The records of the whole runs are in runs/tile_signoff.rst and runs/top_signoff.rst, and the closure steps in
runs/top_closure.rst.

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the testbench with twelve
runs checked against the model and the tile's own testbench, the unit benches (`make unit`, each also failing
on a bad input), the schedule with no port conflict, both levels to GDS
with SIGNOFF PASS (setup and hold in every mode and corner, port budgets and port register skew, static drop, DRC,
LVS, a clean route, equivalence to the RTL, gate simulation from random starts, coverage and mutants) at the
command's normal bars, and the own checks of scan shift, reset propagation, clock gating, SLVT share, tile
utilization, flat timing with insertion and skew, the idle power ratio and the drop split. A clean checkout of
commit 5f2510c passed the landing checks (`.ci/run`, unit benches included) in 26 minutes; the later commits change
only documents and records.

Open, and weaknesses found on the way:

- The SRAMs have a typical timing view only, so sign-off counts the paths that touch them as estimates. Four of
  the top's five worst setup paths (+9.3 to +10.7 ps at SS) end at the memories' channel and equalizer read
  registers, one of them from an SRAM's read data.
- The tile fails sign-off's release bars (run `tile-release-23ab2d9`, `--release`, SIGNOFF FAIL on mutants
  alone). At a release the tile's mutants count by its main bench, the top-level testbench, which catches 25 of 30
  of the all-modules draw and 6 of 20 of the control draw, under bars of 26 and 14. The 19 survivors open tile clock
  gates outside their cycles, which shows at tile pins only in cycles that the strip does not read. A checker bound
  to each tile copy caught 16 of them, but the command refuses a main bench that reaches inside the design, so it
  was taken out again (doc/verification.rst, Surviving mutants). The tile's own testbench catches them outside a
  release. The top's release run `top-release-fbf038b` passed every check of its own and failed only on the
  tile's failed release report (runs/top_signoff.rst).
- The flow extracts one RC corner and sign-off the slow corner at maximum and the fast at minimum RC, so sign-off
  reads hold some 7 ps worse than the flow; the top's routed-layout repair aims 10 ps high for that reason.
- In the layout tool's model of a gate's inputs that carry one signal switching together, the flat top reads
  -71.1 ps of setup at SS in the forward multiplier of tile copies 0 and 8, whose tied lane numbers set such
  inputs; sign-off's timer, which the flat check follows, times them one by one and reads +7.6 ps worst.
  Neither the tile alone nor sign-off sees it (doc/own_checks.rst).
- Before commit f759259 the own flat timing check ran in a timer that kept only the last parasitics file read,
  so its earlier figures are void.
- The top's drop fell from 1.27% to 1.01% between the runs `top-72c45d2` and `top-a75aa78`. Rebuilding the old top
  with only the tile's denser straps brings it from 1.267% to 0.957%, so the tile's grid accounts for the fall; the
  last 0.05% up to today's figure is not traced (runs/top_signoff.rst).
- The DRC deck runs on the windows that the command draws, not on the whole top.
- The testbench's twelve runs took 29.9 s in sign-off's bench check alone and 37.4 s in the whole run
  `top-40a9a80`, where other checks shared the machine, close to their 40 s budget.
- The top's six control-mutant survivors and the tile's survivors are listed in doc/verification.rst; both
  draws of each level meet their bars, the top's control draw at exactly 14 of 20.

RTL freeze: the RTL was frozen at commit 0b942a5. A later change of the RTL needs a reason from a report, a review
or a failing test, named in its commit message. Since the freeze: a6f10d9 (tile assertions, for the top's gate
simulation), af4d1d6 (the output register's clock gate enable, for setup at the slow corner) and fde78df (a
clock gate on each memory clock pin, for idle power and static drop).

## Building and testing

    make ci                          # landing checks: model, unit benches, function sign-off with coverage and mutants,
                                     # both levels through detailed route, layout checks and equivalence
    make gds-bic_tile abstract-bic_tile
    make gds-bic_top
    make signoff                     # both levels to GDS, the whole sign-off at each level, idle power, own checks
    make release                     # the same, with the sign-off command at its release bars
    make own-checks                  # the project's own checks (doc/own_checks.rst)
    make unit                        # unit benches of tests/unit, each also on a bad input it must fail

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
