The tile's own main bench
=========================

Until now the tile's design description named the top-level bench, with the tile copy
``dut.g_tile[0].u_tile``, as the tile's main bench. That bench reads a tile copy only in the
cycles in which the strip reads it, so the release bars on mutants, which count a design's
main bench alone, were missed: run ``tile-release-23ab2d9`` caught 25 of 30 (all modules)
and 6 of 20 (control logic) against bars of 26 and 14. All 19 survivors open a tile clock
gate, or change a tile pin, only in cycles that the strip does not use.

The fix is a bench of the tile's own, ``bic_tile_main_tb``, that drives the tile at its pins
alone and judges every output group in every cycle: the model's value in the cycles that the
specification defines, the value of the cycle before everywhere else, and nothing only in
the reset and fill cycles (see the verification notes, Tile main testbench). Pins that a
frame leaves undefined carry random data. Its vectors come from ``tests/gen_tile_cases.py``.
The gate-window bench stays as an extra bench. The top-level bench has another top, so the
command cannot run it as an extra bench of the tile, and it was dropped from the tile's
configuration, with the strip memories that only it needed.

Runs
----

All runs used the tile's sources, bench and vectors of commit cc55360 (the commits that
landed while they ran changed only the flow's hand-off and extraction scripts) with the current
tile layout under ``build/bic_tile``, on four threads.

=============================  =============================================================
run                            command
=============================  =============================================================
``tile-bench-cc55360``         ``signoff run signoff/bic_tile.toml --only
                               design,bench,coverage,mutants,gatesim,power,ir -j 4``
``mutants-tile-main-cc55360``  the same with ``--only design,bench,coverage,mutants`` on a
                               scratch copy of the configuration without the extra bench
``tile-idle-cc55360``          ``signoff run signoff/bic_tile.toml --only power -D
                               workload=test=idle -D power_from=idle_from_ns -D
                               power_to=idle_to_ns``, as the sign-off script runs it
=============================  =============================================================

Every check that ran passed, apart from the control draw of the main bench alone::

    PASS  bench        13 of 13 items passed, 56 s
    PASS  coverage     25 of 25 items passed, 84 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      20 of 20 items passed, 144 s
    PASS  power        3 of 3 items passed, 177 s
            note: activity is counted from 642.3 to 1164.5 ns of the run's 1170.28
    PASS  mutants      2 of 2 items passed, 183 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 50.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 213 s

and in ``mutants-tile-main-cc55360``::

    FAIL  mutants      1 of 2 items passed, 96 s
            fail control: 50 % (at least 70), 10 of 20 caught (5 others proved equivalent)

Results
-------

===============================  ===========================  ===========================
figure                           before (top-level bench)     after (tile's own bench)
===============================  ===========================  ===========================
mutants, all, main bench alone   25 of 30                     26 of 30 (bar 26)
mutants, control, main alone     6 of 20                      10 of 20 (bar 14)
mutants with the extra bench     29 of 30, 18 of 20           29 of 30, 18 of 20
bench runs, simulation           12 runs of the top, 30.9 s   10 runs, 0.33 s together
lines and branches, main alone   100 %, 100 %                 100 %, 100 %
gate simulation                  pass                         pass, 10 runs on both netlists
                                                              from three random starts and
                                                              from all ones
power (workload)                 11.94 mW (copy 0 in the      13.77 mW (lane 13)
                                 top's workload)
static drop, VDD                 0.200 % (1.40 mV)            0.205 % (1.44 mV), limit 0.3 %
static drop, VSS                 not recorded here            0.189 % (1.33 mV)
power (idle run)                 0.936 mW (copy 0, 2,040 ns)  0.964 mW (lane 6, 2,040 ns)
===============================  ===========================  ===========================

The "before" column of mutants and bench is from run ``tile-release-23ab2d9`` and that of
power and drop from the tile's last whole run on the same layout (report of
``build/signoff/bic_tile``). The bench check took 56 s in all, most of it building both
benches. The ten runs of the main bench need 0.33 s of simulation, far inside the 40 s budget.

Power. The workload run replays the top bench's workload run for one tile copy. The strip's
schedule model is fed the thirteen realistic pairs of that run back to back, and every frame
start and input row is taken from it. The power window is the same stretch as in the top
bench (the fifth pair's output to the thirteenth's, 768 cycles, 522.2 ns). The generator picks
the copy whose pins toggle most (lane 13, 97,128 bit changes over the run, lane 8 the least
with 87,544), because a tile's power follows its toggles. The 13.77 mW lie 1.83 mW above the
11.94 mW of copy 0 (lane 0) in the top's run: internal power 8.10 against 7.24 mW,
switching 5.60 against 4.63 mW, clock 1.70 against 1.73 mW. We did not measure lane 13 in the
top's run, so how much of the difference is the lane and how much the replay (the schedule
model's timing, and pins that hold between the strip's reads) is not separated. The drop
moved with the power, from 0.200 % to 0.205 %.

The idle run holds every pin still for 3,000 cycles after a reset and measures 2,040 ns of
it. Its 0.964 mW lie 0.029 mW above the top's idle run (copy 0), the same clock power
(0.443 mW) with slightly more internal and switching power. The tile's idle run holds its
pins at zero, while the top's hold whatever the strip last drove, which we did not trace.

Survivors. The fourteen survivors of the main bench alone are all in the tile's control. A
trace of every output in every cycle of the ten runs, against the unmutated RTL, showed no
difference for ten of them and, for the other four, differences only in free cycles (under
reset and in fill cycles) and in the value held after a reset. They are listed with their
reasons in the verification notes, Surviving mutants. The control bar of 14 stays unmet at a
release.

Not run
-------

The release run (``--release``) was not made, and the control draw will fail it. Timing,
layout, DRC, LVS and the other checks of the tile were not run again, since neither the RTL
nor the layout changed. The top was not run again either; its bench and configuration were
not touched. The comparison traces and the scratch configuration are not kept. The
workload replays the schedule model rather than the RTL strip, so it is not cycle for cycle
the top's run. The top bench's workload uses the realistic set, not the random one.
