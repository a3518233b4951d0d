Whole runs of commit f971b51
============================

Two clean checkouts of commit f971b51 ran side by side on the 15 cores: ``make signoff
THREADS=6 SIGNOFF_JOBS=6`` in the first and ``make release THREADS=6 SIGNOFF_JOBS=6`` in
the second. Each built both levels from synthesis, and the DEF of each level came out with
the same MD5 in both (tile ``124c6514``, top ``2bdf7e43``). ``make handoff THREADS=2`` ran
in the first checkout once its layouts stood. The sign-off command was version 1.6d.

========================  ================================  ============  =======
run                       verdict                           time          threads
========================  ================================  ============  =======
layout, both levels       built to GDS, views and pictures  706 s         6
``tile-f971b51``          SIGNOFF PASS, 26 passed           471 s         6 jobs
``top-f971b51``           SIGNOFF PASS, 28 passed           5,700 s       6 jobs
idle power, tile and top  power passed (``--only power``)   117 s, 505 s  6 jobs
own checks                PASS own-checks: 11 checks        119 s         6
``make signoff`` in all   every step ran                    2 h 07 min
``tile-release-f971b51``  SIGNOFF FAIL: mutants, record     469 s         6 jobs
``top-release-f971b51``   SIGNOFF FAIL: levels, record      5,727 s       6 jobs
``make release`` in all   exit 2 (failed steps)             2 h 07 min
``handoff-f971b51``       20 views and the manifest         2 min 58 s    2
========================  ================================  ============  =======

Neither checkout had the lock folder beside it, so both runs report the lock check as not
applicable. ``signoff lock`` in the working checkout, whose limit copies are those of
f971b51, gives ``LOCK PASS``.

Plain runs
----------

The tile's run, from its log::

    PASS  bench        13 of 13 items passed, 273 s
    PASS  coverage     25 of 25 items passed, 361 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  power        3 of 3 items passed, 410 s
            note: activity is counted from 642.3 to 1164.5 ns of the run's 1170.28
    PASS  gatesim      20 of 20 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 467 s
            note: control: 50.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS bic_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The top's run::

    PASS  bench        16 of 16 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 737 s
    PASS  mutants      2 of 2 items passed, 2321 s
    PASS  slack        48 of 48 items passed, 3476 s
    PASS  drc          3 of 3 items passed, 4369 s
    PASS  ir           2 of 2 items passed, 5643 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bic_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  ===================  ===================
figure                                 ``tile-f971b51``     ``top-f971b51``
=====================================  ===================  ===================
setup slack, SS                        +16.9 ps             +6.2 ps
hold slack, FF                         +4.3 ps              +4.9 ps
die area (goal)                        5,829.7 um2 (5,830)  176,751 um2 (176,800)
power, full load                       13.77 mW             295.63 mW
static drop                            0.205%               1.009%
mutants, all modules                   29 of 30             30 of 30
mutants, control                       18 of 20             14 of 20
coverage, lines and branches           100%, 100%           98.1%, 94.7%
bench, sum of the runs' wall times     0.40 s (10 runs)     24.6 s (12 runs)
=====================================  ===================  ===================

The top's setup and hold slack fell from +9.3 and +7.0 ps (run ``top-40a9a80``) because the
repair on the routed layout now aims 9 and 8 ps high instead of 12 and 10, and took fewer
buffers (153,275 cells placed against 153,383). The flow's final stage read the same +6.2
and +4.9 ps. The tile's power rose from 11.94 to 13.77 mW because it now comes from its own
bench's replay of lane 13, the busiest copy, and the top counts each copy at that figure.
The top's drop stayed at 1.009%.

The bench times are the simulator's wall times summed over the runs' logs, while the
second checkout's whole run shared the machine (load average 6 to 12). The second
checkout's sum was 24.6 s as well.

Release runs
------------

At the release bars a level's mutants count by its main bench alone::

    FAIL  mutants      1 of 2 items passed, 465 s
            fail control: 50 % (at least 70), 10 of 20 caught (5 others proved equivalent)

and the top fails on the tile's report::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bic_tile: build/signoff/bic_tile/report.json says FAIL

Every other check of both levels passed at the release bars, apart from ``record``. A
release compares its figures with the committed record of the last plain run, and the
release checkout ran beside the plain one, so the record still held the figures of
``tile-23ab2d9`` and ``top-40a9a80``. It failed on the figures that this commit's changes
moved on purpose (the tile bench's windows and power, the top bench's workload window, the
top's power through the tile's)::

    fail bench_workload_from_ns: 7216.8, recorded as 10437 (within 209)
    fail power_mw: 295.63, recorded as 266.44 (within 5.33)

The record of the plain run was then committed (commit cbb1e2e). A clean checkout of that
commit, with the tile's layout of f971b51 copied into its build folder, ran the tile's
release again (run ``tile-release-cbb1e2e``)::

    FAIL  mutants      1 of 2 items passed, 459 s
            fail control: 50 % (at least 70), 10 of 20 caught (5 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL bic_tile (not signed off): 26 passed; failed: mutants

so the tile's only miss at the release bars is its control draw. The top's release in the
same checkout, reading that tile report (run ``top-release-cbb1e2e``, 5,480 s)::

    FAIL  levels       0 of 1 items passed, 0 s
            fail bic_tile: build/signoff/bic_tile/report.json says FAIL
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL bic_top (not signed off): 28 passed; failed: levels

Every check of the top passes at the release bars, and it fails only through the tile.

Idle power and own checks
-------------------------

::

    top's own part: full load 75.317 mW, idle 5.752 mW
    tile: full load 13.770 mW, idle 0.964 mW, 16 copies
    PASS idle_power_ratio: idle is 7.17% of full load, target at most 15%
    PASS ir_split: tile 0.205%, top 1.009%, sum 1.215% of the supply
    PASS own-checks: 11 checks

Hand-off
--------

``make handoff`` wrote the GDS, LEF, netlist and SPEF of each level, its Liberty at SS, TT
and FF and the SDC of both modes, 20 views in all, and ``manifest.json``. The manifest
names the run ``handoff-f971b51-dirty``: the layout step had redrawn the top's picture in
the checkout, which is the only file that differed from the commit at that time. The views
were not compared with the layouts' port timing again. The comparison of the record
``handoff.rst`` was made on the layouts of ``top-40a9a80``, whose tile is the same and
whose top differs only by the repair margins.
