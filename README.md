# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers.

**The design is not signed off.** The top's whole run `top-72c45d2` ends in SIGNOFF PASS. The tile's whole
run on the current configuration, `tile-7c82302`, fails one check: its static drop, 0.35% on VDD and 1.58% on
VSS against the tile's 0.3%, once its power is taken over the bench's steady full-load stretch (11.84 mW). Its
earlier run `tile-eb7029a` passed (0.22%) with the power averaged over the whole bench (2.23 mW), and the top's
run counted each tile at that lower figure. The row of cells along the tile's pin edge has its VSS rail joined
to the straps only at its two ends; the VDD peak lies inside the tile (runs/tile_signoff.rst). Everything else passes at both levels. The
project's own checks pass on the same layouts but the drop split, which fails with the tile's new drop
(doc/own_checks.rst).

![bic_top, routed (run top-72c45d2)](doc/images/bic_top.png)

## Targets and results

Figures come from the whole sign-off runs `tile-7c82302` (commit 7c82302) and `top-72c45d2` (commit 72c45d2),
which read the same tile layout, unless the row names another run. The idle power and the own checks come from
power-only runs of the sign-off command and from `make own-checks` on the layouts of commit 72c45d2, over the
steady stretches that the bench prints. The idle power ratio counts each tile at 11.84 mW at full load (a
power-only run of the tile layout over that stretch, the figure that `tile-7c82302` gives too) and 0.96 mW idle
(its idle run). `runs/` holds the records.

| target | limit | result | run |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | sign-off bench |
| pass latency | at most 112 cycles | 99 | sign-off bench |
| tile setup, SS, 5% OCV | slack at least 0 | +13.2 ps | tile-7c82302 |
| tile hold, FF | slack at least 0 | +7.2 ps | tile-7c82302 |
| tile DRC, LVS, gate simulation, coverage | pass, 90% | pass, 100% lines and branches | tile-7c82302 |
| tile mutants | 26 of 30, control 14 of 20 | 29 of 30, control 18 of 20 | tile-7c82302 |
| tile static drop | at most 0.3% | **fail**: 0.35% VDD, 1.58% VSS at 11.84 mW; 0.22% at 2.23 mW (tile-eb7029a) | tile-7c82302 |
| top setup, SS, 5% OCV | slack at least 0 | +19.9 ps | top-72c45d2 |
| top hold, FF | slack at least 0 | +3.7 ps | top-72c45d2 |
| top port register skew | at most 34 ps of the mean | 33.0 ps (SS), 19.6 ps (TT), 14.9 ps (FF) | top-72c45d2 |
| top static drop | at most 2.2% | 1.27% VDD, 1.14% VSS with each tile at 2.23 mW; 1.27% VDD, 1.21% VSS with each tile at 11.84 mW (a power and drop run of the same layout) | top-72c45d2 |
| top DRC, LVS, routing | pass | pass (DRC on 368 of 1,836 windows, as the command draws them) | top-72c45d2 |
| top equivalence, gate simulation, crossings, coverage, mutants | pass | pass; coverage 98.1% lines, 94.7% branches; mutants 29 of 30, control 14 of 20 | top-72c45d2 |
| flat timing over both levels | setup and hold at least 0 | setup +10.2 ps (SS), hold +14.3 ps (SS) and +3.7 ps (FF) | own check, layout of 72c45d2 |
| insertion, skew across levels | 650 ps, 120 ps | 478.8 ps and 112.1 ps at SS over 83,325 registers, early and late with derates (memory clock pins from 351.2 ps, not judged) | own check, layout of 72c45d2 |
| idle power | at most 15% of full load | 7.9%: 20.5 of 260.7 mW, the sixteen tiles included | power runs on the layouts of 72c45d2 |
| drop split | tile 0.3%, top 2.2%, sum 2.5% | **fail**: 1.58% + 1.27% = 2.85% | own check on tile-7c82302 and top-72c45d2 |
| SLVT share | at most 32% | 16.9% of all cells, tiles included | own check, layout of 72c45d2 |
| flops behind a clock gate | at least 95% | 97.9% of 83,418 | own check, layout of 72c45d2 |
| tile utilization | 66% | 65.9% at floorplan, 69.6% routed | tile-02c430e |
| cells | tile 34,000, top 70,000 planned | 24,966 and 66,066 synthesized | tile-7c82302, top-72c45d2 |

The records of the three whole runs of the top are in runs/top_signoff.rst.

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the testbench with ten
runs checked against the model and the tile's own testbench, the schedule with no port conflict, the top to GDS
with SIGNOFF PASS (run `top-72c45d2`): setup and hold in every mode and corner, port budgets and port register
skew, static drop, DRC, LVS, a clean route, equivalence to the RTL, gate simulation from random starts,
coverage and mutants; the tile to GDS with every check of its whole run `tile-7c82302` passing but its static
drop. The own checks of scan shift, reset propagation, clock gating, SLVT share, tile utilization, flat timing
with insertion and skew and the idle power ratio pass; the drop split fails with the tile's drop of
`tile-7c82302` (1.58% + 1.27% = 2.85% against 0.3% and 2.5%) (doc/own_checks.rst).

Open, and weaknesses found on the way:

- The tile's static drop (`bic_tile:ir` in `signoff/pending`): 0.35% on VDD and 1.58% on VSS at full load,
  against 0.3%. The row along the pin edge has its VSS rail on the die edge, and the M5 straps stop short of it
  to clear the tile's M3 and M5 pins there, so the rail meets the grid only at its ends. A band without rows
  along that edge, or M4 stitches between the pins, are the candidates for VSS; the VDD peak (0.35%) lies at a
  clock buffer inside the tile, so the straps' 5.4 um pitch needs a look as well. A probe that left out the
  edge row and halved the strap pitch read 0.20% and 0.18% (runs/tile_signoff.rst); it was not committed, since
  it means a new tile layout and new whole runs at both levels.
- The top's whole run counted each tile at the tile's whole-bench power (2.23 mW). A power and drop run of the
  same top layout with each tile at 11.84 mW reads 1.27% on VDD and 1.21% on VSS, within the top's 2.2%; the
  top's whole run was not repeated with it.
- The top's port register skew passes with 1 ps to spare (33.0 of 34 ps at SS, `out_valid` on a leaf of the
  tree). A layout that moves the tree can break it; the tree stage prints the spread at each corner.
- In the layout tool's model of a gate's inputs that carry one signal switching together, the flat top reads
  -63.6 ps of setup at SS in the forward multiplier of tile copies 0 and 8, whose tied lane numbers set such
  inputs; sign-off's timer, which the flat check follows, times them one by one and reads +10.2 ps worst.
  Neither the tile alone nor sign-off sees it (doc/own_checks.rst).
- Before commit f759259 the own flat timing check ran in a timer that kept only the last parasitics file read,
  so its earlier figures (among them the hold miss of -12.2 ps listed for commit 936ac3f) are void.
- The clock trunk of the plan is not built: the tree builder's tree serves, as the specification says.
- The DRC deck ran on 368 of the top's 1,836 windows, as the command draws them; other windows were not checked.
- The top's six control-mutant survivors and the tile's survivors are listed in doc/verification.rst; both
  draws of each level meet their bars.
- The tile's routed utilization (69.6%) comes from the older run `tile-02c430e`; the own check measures the
  floorplan and placement only.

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
