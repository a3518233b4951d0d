# Onaga-SSBI beat-interference canceller

The block cancels signal-signal beat interference in a twin-SSB direct-detection OFDM receiver. It takes the
equalized spectra of both sidebands for one symbol pair, runs three cancellation passes of 256-point transforms,
and returns the cleaned subcarriers with their Gray 16-QAM decisions. It is hardened on ASAP7 at 1.47 GHz
(0.680 ns) as two levels: `bic_tile`, one lane of sixteen, and `bic_top`, the center strip with the cross-lane
networks, the pass sequencer, ten SRAMs and the APB registers.

**The current layouts are those of commit bf1e7eb**: the top laid out again after commit 254ff10, which has each
APB half leave reset on the second edge of its clock after the other domain's pin rises, so that `STATUS[0]` is 1
within 100 ns of the later reset pin. The new netlist gave a clock tree that clocked the sequencer and the APB
block's `clk` half up to 60 ps late, and the layout of 0130aeb failed sign-off on clock slew and the own flat check
on skew. Commits ab035c8 and bf1e7eb mend the tree's late branches by taking out one buffer of a pair, count a net's
load and slew before raising a late register onto it, and give the last register paths under the routed repair's
margin the SLVT flavour; commit fb4f842 has the flow report clock slew at the typical corner and the CI fail on it.
The tile's layout is unchanged (same DEF). **Both levels end in SIGNOFF PASS** at the sign-off command's normal bars (runs `tile-bf1e7eb` and `top-bf1e7eb`, from the commands of `make signoff` in a clean checkout of bf1e7eb; the record says how they were run). The own flat check over both levels passes its skew (113.5 ps at SS) but **fails its setup** at the `in_ready` output port, -29.3 ps by the layout tool's timer, where sign-off reads +6.1 ps; the other own checks pass. The release bars were not run on these layouts. The
weaknesses are listed below, and runs/signoff_bf1e7eb.rst holds the record.

![bic_top, routed (commit bf1e7eb)](doc/images/bic_top.png)

## Targets and results

Figures come from the whole sign-off runs `tile-bf1e7eb` and `top-bf1e7eb`, made with the commands of
`make signoff` in a clean checkout of commit bf1e7eb (runs/signoff_bf1e7eb.rst), unless the row names another
source. The idle power comes from the power-only runs on
the bench's idle run, and the own checks from `make own-checks`, both run in the same checkout on the same layouts.

| target | limit | result | run |
|---|---|---|---|
| cycles per pair | at most 96 | 96 | sign-off bench |
| throughput | at least 13.7 Gb/s | 13.73 Gb/s (896 bits / 96 cycles / 0.680 ns) | sign-off bench |
| pass latency | at most 112 cycles | 99 | sign-off bench |
| tile setup, SS, 5% OCV | slack at least 0 | +16.9 ps (shift mode, scan enable timed: +8,643.7 ps) | tile-bf1e7eb |
| tile hold, FF | slack at least 0 | +4.3 ps | tile-bf1e7eb |
| tile DRC, LVS, gate simulation, coverage | pass, 90% | pass, 100% lines and branches by the tile's own bench | tile-bf1e7eb |
| tile mutants, normal bars | 26 of 30, control 14 of 20 | 29 of 30, control 18 of 20 (own bench and gate-window bench) | tile-bf1e7eb |
| tile mutants, release bars (main bench alone) | 26 of 30, control 14 of 20 | 26 of 30, **control 10 of 20 (missed)** | tile-release-ce7651b, same tile |
| tile static drop | at most 0.3% | 0.205% at 13.77 mW | tile-bf1e7eb |
| tile outline | at most 5,830 um2 | 5,829.7 um2 (60.48 x 96.39 um) | tile-bf1e7eb |
| top setup, SS, 5% OCV | slack at least 0 | +6.1 ps at the `in_ready` output port, +11.8 ps between registers (shift mode: +453.9 ps) | top-bf1e7eb |
| top hold, FF | slack at least 0 | +7.6 ps | top-bf1e7eb |
| top port register skew | at most 34 ps of the mean | 20.9 ps at SS (`u_output.second_beat`), 19.6 ps at TT and 19.9 ps at FF, of 855 registers | top-bf1e7eb |
| top clock slew, TT | at most 60 ps | 35.2 ps at `u_input.beat_data[202]`, 0 of 20602 clock pins over (the flow's final stage, which counts the memories' clock pins too, reads 56.91 ps) | top-bf1e7eb |
| top static drop | at most 2.2% | 1.588% (VDD; VSS 1.31%) at 318.92 mW, the memories at their views' power plus 3 or 2 mW each (43.94 mW), each tile at 13.77 mW | top-bf1e7eb |
| top DRC, LVS, routing | pass | pass (DRC on the windows that the command draws) | top-bf1e7eb |
| top equivalence, gate simulation, crossings, coverage, mutants | pass | pass; coverage 98.1% lines, 94.7% branches; mutants 30 of 30, control 14 of 20 | top-bf1e7eb |
| top outline | at most 176,800 um2 | 176,751 um2 (530.928 x 332.910 um) | top-bf1e7eb |
| bench time, twelve runs | 40 s budget; 25 s aimed | 24.4 s, the sum of the runs' simulator wall times while the tile's run, the own checks and `make ci` ran beside them: within the aim | top-bf1e7eb |
| flat timing over both levels | setup and hold at least 0 | **setup -29.3 ps (SS, missed)** at the `in_ready` output port by the layout tool's timer, the next path +11.8 ps; hold +20.1 ps (SS) and +7.6 ps (FF) | own check, layouts of bf1e7eb |
| insertion, skew across levels | 650 ps, 120 ps | 471.5 ps and 113.5 ps at SS, early and late with derates | own check, layouts of bf1e7eb |
| idle power | at most 15% of full load, standard cells | 7.03%: 19.32 of 274.98 mW of standard cells, the sixteen tiles included | own check on tile-bf1e7eb, top-bf1e7eb and their idle runs |
| drop split | tile 0.3%, top 2.2%, sum 2.5% | 0.205% + 1.588% = 1.793% | own check |
| reset-domain crossings at the top | none | none in 20,667 registers, clock gates and macros | own check, synthesized netlist |
| scan enable in the shift mode | every endpoint timed, slack at least 0 | tile 3,956 and top 20,643 endpoints; setup +8,643.7 and +6,941.4 ps at SS, hold +27.4 and +64.4 ps at FF | own check, layouts of bf1e7eb |
| SLVT share | at most 32% | tile 16.29%, top 17.41% of all cells, tiles included | own check, layouts of bf1e7eb |
| flops behind a clock gate | at least 95% | 97.91% of 83,418 | own check, synthesized netlists |
| tile utilization | 66% | 66.1% at floorplan (own check), 70.2% routed | tile-bf1e7eb |
| cells | tile 34,000, top 70,000 planned | 24,966 and 65,334 synthesized | tile-bf1e7eb, top-bf1e7eb |

The records of the whole runs are in runs/, the hand-off views and the power report in doc/integration.rst.

## What is closed and what is open

Closed: the specification and reference model, the full RTL at `TRANSFORM_DATAPATHS` = 2, the top's testbench
with twelve runs checked against the model, the tile's own main testbench at its pins and its gate-window bench,
the unit benches (`make unit`, each also failing on a bad input), the schedule with no port conflict, both levels
to GDS, both levels with SIGNOFF PASS at the command's normal bars (setup and hold in every mode and corner, port budgets and port register skew, static drop, DRC, LVS, a clean
route, equivalence to the RTL, gate simulation from random starts, coverage, mutants and the outline goals), the own checks of scan shift, reset propagation, reset-domain
crossings, the scan enable's timing in the shift mode, clock gating, SLVT share, tile utilization, the idle power
ratio and the drop split (the flat timing check passes its hold, insertion and skew but not its setup at the `in_ready` output port, below), and
the hand-off views (`make handoff`, compared port by port with the layouts, and
shape by shape with the outline, by `make handoff-check`), with an SDC of each level, mode and corner that reads
alone in a standard timer. The flow's final timing equals sign-off's on the same layout, because it
extracts and times each corner as sign-off does (runs/flow_corners.rst). The flat reading with inputs that switch
together (-63.9 ps at SS on the layouts of bf1e7eb) is explained as the layout tool's own model and not a timing
fault (runs/flat_reading.rst).
The clock plan describes the tree as built.

Open, and weaknesses found on the way:

- **Release bars.** The tile's main bench, its own testbench at its pins, catches 26 of 30 and 10 of 20 of the
  tile's mutants. The ten control survivors and four more each open a tile clock gate outside its cycles, and
  the traces of our runs show no difference at the tile's pins in any cycle that the specification defines. The
  command's equivalence search finds a difference for each of them under unconstrained inputs from a start of
  zeros, which the strip's schedule and our runs do not reach. Earlier tries were the top-level bench alone (6 of 20) and a checker bound inside each
  tile copy (18 of 20, refused by the command's design check). The top's release run fails only because the
  tile's does; its record check and every other check pass. Both are listed in doc/verification.rst (Surviving
  mutants). No pending row stands for them, because at the normal bars nothing fails under them and the command
  asks for such a row to be removed.
- The top's control mutants are caught at exactly 14 of 20. The six survivors are listed with reasons from a
  reading of the RTL; only one reason covers every input sequence, and none was proved.
- The SRAMs have a typical timing view only, so sign-off counts the paths that touch them as estimates, derated
  by 10% either way.
- **Flat timing, `in_ready`.** The own flat check passes its skew (113.5 ps at SS, insertion 471.5 ps) but fails
  setup: the layout tool's timer reads the `in_ready` output port at -29.3 ps at SS, and every other path keeps at
  least +11.8 ps. The final stage, which times each corner on its own as sign-off does, reads that port at +6.1 ps;
  sign-off reads +6.1 ps as well (run `top-bf1e7eb`). The layout tool counts an output budget from the early clock arrival at the port budgets'
  reference register, where sign-off counts from the late one (51.2 ps apart at SS on this layout). The `in_ready`
  register sits with the framing logic in the middle of the strip, 263 um from its pin, and its port path takes
  some 250 ps of buffers. Moving it into the west band changed the placement and the beat paths missed by 360 ps;
  clocking it one level up the tree made its input paths from the output stage's pointer miss by 60 ps
  (runs/signoff_bf1e7eb.rst). Open: the register needs a place nearer its pin that keeps both sides.
- The port registers lie within 20.9 ps (SS) of the mean, against 34 ps. The flow's final stage reads the clock
  slew at TT at 56.91 ps, 3 ps inside the limit, at the clock pin of `u_memories.g_side[0].g_half[0].u_tap`, a
  pin that sign-off's figure (35.2 ps at most) does not include; the CI's routing check fails at 60 ps on the
  flow's figure.
- The top's bench took 24.4 s for its twelve runs in run top-bf1e7eb (the simulator's wall times summed) and
  33.6 s in top-0130aeb, both with other runs beside it; the figure moves with the machine's load.
- `make unit` runs each unit bench at one seed. Before commit 731b037 the APB unit bench failed at seeds 2 to 8
  on the command that a short `rst_n` lets through (specification, Order of events at release), which its rules
  did not allow, and passed only at the seed that `make unit` uses. It now passes at seeds 0 to 11; no other
  unit bench was run at other seeds.
- The repair on the routed layout still extracts with the layout tool, whose figures differ from sign-off's, so it
  aims 9 ps (setup) and 8 ps (hold) high, and 18 ps for the streaming inputs' hold, whose gap was 14.1 ps on one
  path. The top's hold at sign-off (+7.6 ps at FF) is thin.
- The tile's timing views for the top come from the layout tool's extraction, not sign-off's, and read the tile's
  clock-to-output 1 to 4 ps slower at FF. On the top of f971b51, the released layout but for its power pins, the
  paths from the tile outputs keep +16.3 ps of hold at FF with them and +16.8 ps with views from sign-off's
  parasitics. Building the top with the latter (commit 7982abe) changed its clock tree and failed sign-off's port
  register skew (57.4 ps against 34) and clock slew, so it was taken back (runs/release_ce7651b.rst).
- The top's closure depends on the placement of the input beat registers' loads in the far half of the strip:
  each of the two changes tried for this release moved it by tens of ps (the views above, and rows kept off the
  north and south edges, which left -157 ps of setup).
- The GDS of both levels reaches up to 23 nm past the outline where the rows run up to the die's edge (the top's
  north and south edges, the tile's north edge): cells of the edge rows, their rails and the grid's via stacks
  from M2 to M5 on the edge rails. The top's LEF lies inside its outline, including its M9 power pins since
  release 1.1. `make handoff-check` fails on the GDS of both levels and on four corner squares of the tile's rails
  in its LEF (runs/handoff.rst).
- The top's hand-off timing models read the setup of `rst_n` and `presetn` 58.3 to 90.9 ps better than its
  layout (36 to 56 ps at ce7651b), because the SDC bounds them with a `set_max_delay` that ignores clock latency,
  which a Liberty arc cannot carry (`make handoff-check` fails on it); every other port of both levels agrees
  within 3.6 ps (run handoff-bf1e7eb-dirty, runs/signoff_bf1e7eb.rst).
- The tile bench's fill windows, the cycles in which an output may move before its first defined value, were
  narrowed to what the design does, and are partly derived from it rather than from the specification.
- Before commit f759259 the own flat timing check ran in a timer that kept only the last parasitics file read,
  so its earlier figures are void.
- The DRC deck runs on the windows that the command draws, not on the whole top.
- 0.05% of the top's drop change between runs `top-72c45d2` and `top-a75aa78` is not traced
  (runs/top_signoff.rst).

RTL freeze: the RTL was frozen at commit 0b942a5. A later change of the RTL needs a reason from a report, a review
or a failing test, named in its commit message. Since the freeze: a6f10d9 (tile assertions, for the top's gate
simulation), af4d1d6 (the output register's clock gate enable, for setup at the slow corner), fde78df (a
clock gate on each memory clock pin, for idle power and static drop), 26f280f (one flop of the destination
clock after each cross-domain reset synchronizer, for the APB response when `rst_n` falls) and 254ff10 (that flop
samples the crossing's first stage, so that each APB half leaves reset on the second edge of its clock after the
other domain's pin rises and `STATUS[0]` is 1 within 100 ns, as the specification gave before 26f280f).

## Building and testing

    make ci                          # landing checks: model, unit benches, function sign-off of both levels with the
                                     # bench, coverage and mutants, both levels through detailed route, layout
                                     # checks and equivalence
    make gds-bic_tile abstract-bic_tile
    make gds-bic_top
    make signoff                     # both levels to GDS, the whole sign-off at each level, idle power, own checks
    make release                     # the same, with the sign-off command at its release bars; it compares its
                                     # figures with the record that the last make signoff wrote
    make handoff                     # GDS, LEF, Liberty, netlist, SPEF, SDC and a manifest in build/handoff/
    make handoff-check               # the hand-off Liberty models against their layouts, port by port, and
                                     # every LEF shape and the GDS of each level against its outline
    make own-checks                  # the project's own checks (doc/own_checks.rst)
    make unit                        # unit benches of tests/unit, each also on a bad input it must fail

`make ci` runs past its 30-minute aim: it took 1,777 s at commit 11a9471 with 8 threads on an otherwise idle
machine, and the tile's bench and mutants, which it now runs too, add 191 s. On commit bf1e7eb it passed (5 of 5)
in a clean checkout, its steps taking 3,031 s with 4 threads beside the sign-off runs, and it built the same top
DEF as the signed layout.

The tools each step needs are listed in `tools/README.rst`. The sign-off command `signoff` (configurations in
`signoff/`) is required; only its SIGNOFF PASS counts as signed off. `build/` holds every generated file.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes, release note, verification, own checks |
| rtl/ | SystemVerilog, one module per file; macro models in rtl/macros/ |
| model/ | bit-exact reference model and cycle-level schedule model |
| tb/, tests/ | testbenches, generated vectors (tests/cases/), unit benches, model tests |
| constraints/ | SDC by level and mode |
| flow/, tools/ | layout stages and settings; synthesis script, hooks and the tool make include |
| signoff/, designs/ | sign-off configurations, locked limits, pending items |
| checks/, runs/ | own checks; run table, sign-off figures and records |
