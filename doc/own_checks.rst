==========================
Onaga-SSBI own checks
==========================

The sign-off command judges most targets of both levels. The checks here
cover the rest: scan shift through every chain, the four-state reset,
reset-domain crossings, the timing of the scan enable in the shift mode,
the share of gated flops and of SLVT cells, the idle power ratio, the split
of the static drop between the levels, and timing and clock insertion
across the hierarchy. Each one is a script under ``checks/`` with a make target in
``tools/checks.mk``, prints its figures as ``FIGURE name value`` and ends
with ``PASS name`` or ``FAIL name`` and the reason. A check that can't run
(a missing file, tool or report section, a line it can't read, a crash or
a time-out) fails.

``make own-checks`` runs every check, whatever the others give, and fails
if any of them failed. ``make test-own-checks`` shows each check failing on
a broken input. Results and logs go to ``build/checks/``.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target and script
     - what is measured, and how
     - target
   * - ``check-scan-bic_tile``, ``check-scan-bic_top``
       (``scan_shift.py``, ``tests/scan/``)
     - The latest layout of the level is written as a netlist
       (``write_views.tcl``). Each chain is traced from ``scan_in[c]`` to
       ``scan_out[c]`` through buffers, inverters and, at the top, the
       tiles' own chains, counting flops and inversions (each ``SDFH`` has
       only ``QN``). The simulator then shifts a random pattern into every chain
       at 100 MHz with ``scan_en`` high, from an all-X start, using the
       kit's cell models and the tiles' own netlists at the top.
     - Every chain's output turns known exactly at its traced length, and
       every bit after that equals the input that many cycles earlier,
       inverted as traced. Every scan flop lies on a chain.
   * - ``check-xprop-bic_top``
       (``reset_xprop.py``, ``tests/xprop/``)
     - The simulator in four-state mode, on the RTL and on both levels' synthesized
       netlists, from an all-X start. ``rst_n`` is held low for 7 ``clk``
       periods and ``presetn`` for 3 ``pclk`` periods, the minimum lengths
       of the specification. A second run holds ``presetn`` low for 1 us.
       After release the bench polls ``STATUS`` until bit 0 reads 1.
     - ``in_ready``, ``out_valid`` and ``out_first`` are never X from the
       release of ``rst_n`` on, and ``apb_pready`` and ``apb_pslverr``
       never from the release of ``presetn`` on. ``in_ready`` is low until
       the sixth ``pclk`` edge after the later release, the earliest edge
       at which the bundle's request can rise, and does rise later.
   * - ``check-reset-domains-bic_top`` (``reset_domains.py``)
     - The top's synthesized netlist, with each cell's pins read from the
       kit's Liberty. A register, clock gate or macro belongs to the clock
       port that its clock pin traces back to through buffers, inverters
       and the clock pins of clock gates. The reset pins are then followed
       forward: ``rst_n`` and ``presetn`` carry themselves, a gate's output
       carries all that its inputs carry, and a flop's output carries what
       its set and reset pins carry, so a flop without them stops the
       trace. Clock gate and macro outputs carry nothing. The check reads
       structure only. It does not see inside the tiles and memories, nor
       a reset that a flop of the wrong clock has sampled, nor the cells
       that layout adds.
     - ``clk`` owns ``rst_n`` and ``pclk`` owns ``presetn``. No register or
       clock gate takes the other domain's pin at its set or reset, nor at
       its data, scan or enable inputs, and no macro at any input but its
       clocks. The stages of the two cross-domain reset synchronizers in
       ``u_reset_ctrl`` may take it at their set and reset, and at their
       data only from each other. The flop that samples each synchronizer
       on the destination clock may take it at its data. Every name that
       the make rule lists matches flops, each of which does take the other
       domain's pin, and every register, clock gate and macro traces to
       exactly one clock port.
   * - ``check-gating-bic_tile``, ``check-gating-bic_top``
       (``clock_gating.py``)
     - Each flop's clock pin in the synthesized netlist is traced back
       through buffers and inverters to a clock gate or a port. At the top
       each tile counts with the tile netlist's figures, or with all its
       flops gated where a gate drives its ``clk`` pin.
     - At least 95% of the flops of both levels behind a gate.
   * - ``check-slvt-bic_tile``, ``check-slvt-bic_top``
       (``cell_share.py``)
     - Cells by threshold flavour, counted by the flow's ``cell_mix.py`` on
       the latest layout. At the top the tile counts sixteen times.
     - SLVT at most 32% of the cells, at each level and over both.
   * - ``check-utilization-bic_tile`` (the flow's ``check_layout.py``)
     - Called as it stands. It holds the tile's floorplan to 65 to 67% and
       its placement to at most 72%, among its floorplan and scan targets.
     - 66% at the floorplan.
   * - ``check-power-bic_top`` (``power_ratio.py``)
     - ``power_mw`` of two sign-off runs of the top on the same layout: the
       main run, whose power check takes the bench's ``+test=workload``
       between the ``workload_from_ns`` and ``workload_to_ns`` that the run
       prints, and a second run of the power check on ``+test=idle``
       between ``idle_from_ns`` and ``idle_to_ns``. The layout files that
       both reports list must have equal hashes. The standard cells count:
       the top's own part is ``power_mw`` less ``macro_power_mw``, which
       holds the tiles and the memories, whose fixed figure for the static
       drop would otherwise count as load. Each tile copy counts with the
       power of a tile run on the same window: the tile's whole run at full
       load, and its own idle run in the idle one. The memories are printed
       apart.
     - Idle standard-cell power at most 15% of full load.
   * - ``check-ir-bic_top`` (``ir_split.py``)
     - ``ir_drop_pct`` of both levels' sign-off reports.
     - Tile at most 0.3%, top at most 2.2%, sum at most 2.5%.
   * - ``check-clock-bic_top``
       (``flat_timing.tcl``, ``flat_timing.py``)
     - The layout tool's timer on the top's netlist with the sixteen tile
       copies linked from the tile's netlist, one corner a session. Each
       copy gets the tile's parasitics with ``read_spef -path``, and the
       run counts the drivers with loads that are left without
       parasitics. Parasitics are the flow's extraction
       (``final/final.spef``) for a level whose layout is final, and
       estimates from the placement otherwise; the result then says
       "placement estimate". Clocks are propagated. The SDC is the top's
       functional one. Insertion and skew count the early and late clock
       arrival, derates included, at every register of both levels; the
       memories' clock pins, which the tree clocks early on purpose, are
       listed apart and not judged. A gate's inputs that carry one signal
       are timed one by one, as sign-off's timer does; the layout tool by
       default takes them as switching together, and the slack in that
       model is reported beside the judged one.
     - Setup and hold slack not negative at SS and FF; no loaded driver
       without parasitics; insertion from the ``clk`` pin to every
       register of both levels at most 650 ps, and skew at most 120 ps.
   * - ``check-scan-enable-bic_tile``, ``check-scan-enable-bic_top``
       (``scan_enable.tcl``, ``scan_enable.py``)
     - OpenROAD's timer on the level's check views with its shift-mode
       SDC as it stands, once at SS for setup and once at FF for hold, each
       corner in a session of its own. Parasitics are chosen as for
       ``check-clock-bic_top``, and at the top each tile is its Liberty
       view. The endpoints are the ``SE`` pin of every scan flop and clock
       gate and, at the top, the ``scan_en`` pin of every tile. One
       ``find_timing_paths`` from ``scan_en`` gives the worst path to each
       of them. An endpoint left without a timed path is listed with its
       cause: a constant, a path without a check, a false path or disabled
       arc, or no connection to ``scan_en``.
     - Every endpoint has a timed path from ``scan_en`` at both corners,
       and the worst slack from ``scan_en`` is not negative at either.

Until commit 72c45d2 this check ran in sta 3.1.0, which keeps only the
last of several ``read_spef`` of a corner: the top's nets and fifteen of
the tile copies were timed as bare pins, and every figure it gave before
then (hold -12.2 ps at FF, insertion 295 ps, skew 92.5 ps) is void. The
count of drivers without parasitics now catches that.

In the layout tool's model of inputs that switch together, the flat top
reads -71.1 ps of setup at SS on the layouts of commits a75aa78 and
8efa8b1 (-63.6 ps on commit 72c45d2), in the forward multiplier of tile
copies 0 and 8 only. This is pessimism of that model, not a timing fault,
and the one-by-one figure is the one we judge. The SS Liberty of these
cells has single-input arcs only, each with ``when`` conditions that hold
the other inputs steady, and the model adds a delay term of its own to the
same table values. Read on sign-off's netlists and extraction, where the
model gives -63.9 ps, 75 of the 111 ps that it adds to the worst path sit on
gates whose other inputs settle 62 to 334 ps before the path input, so
those gates switch exactly as they were characterized. Even with the term
kept on the gates just after the registers, where inputs can switch at the
same time in any copy, the worst path to each of the 15 endpoints that
fail in that model keeps at least +0.5 ps. The lane number is registered
before the multiplier, and no constant reaches these gates, so the tied
lane inputs do not make them switch together as we first assumed. The
path read arc by arc in both timers, and what was left unchecked, is in
``runs/flat_reading.rst``.

ASAP7 has one set of extraction rules, so the same SPEF serves both
timing corners, as in sign-off. The SRAMs have a typical view only, so every timing figure that
passes through them is an estimate.

Results
=======

``make own-checks`` from a clean checkout of commit 8967ffe, on the
layouts of commit aa6b500 in the whole runs ``tile-8967ffe`` and
``top-8967ffe`` and the idle power runs of the same layouts (``--only
power`` on the bench's idle run at each level); the idle power ratio and
the drop split were read again after the top's whole run. The top's idle
run counted each tile at the tile's full-load figure, and the ratio check
replaces it with the tile's own idle figure for each copy, as it does for
such a run.

.. list-table::
   :header-rows: 1
   :widths: 22 38 28 12

   * - check
     - database
     - figure
     - result
   * - scan, tile
     - ``bic_tile/final/final.def``
     - 4 chains, 3,926 flops in all, none failing
     - pass
   * - scan, top
     - ``bic_top/final/final.def`` with the tile's ``final.def``
     - chains 0 to 7 of 10,415 flops through two tiles each, chain 8
       (``pclk``) of 84, 83,404 in all, none failing
     - pass
   * - reset X
     - RTL, and both levels' ``synth/synth.v``
     - no X sample in 4 runs; ``in_ready`` rises 59.08 ns after the later
       release (58.76 ns in the held run)
     - pass
   * - gated flops, tile and top
     - both levels' ``synth/synth.v``
     - 97.96% of 3,926 (tile), 97.91% of 83,418 (both levels)
     - pass
   * - SLVT, tile and both levels
     - both levels' ``final.def``
     - 16.29% of 27,412 cells (tile), 17.33% of 585,749 (both levels)
     - pass
   * - tile utilization
     - ``bic_tile/floorplan/floorplan.def``, ``place/place.def``
     - 66.1% at the floorplan, 68.3% placed
     - pass
   * - flat timing and clock
     - both levels' ``final.def`` with ``final.spef``
     - setup +12.1 ps at SS and +140.5 ps at FF, hold +20.5 ps at SS and
       +7.6 ps at FF; insertion 473.8 ps, register skew 115.6 ps at SS;
       with inputs switching together, setup -63.9 ps at SS (not judged)
     - pass
   * - idle power ratio
     - the top's whole run and idle run; the tile's whole run and idle run
     - 7.03%: 19.32 of 274.95 mW
     - pass
   * - static drop split
     - both levels' whole runs
     - tile 0.205%, top 1.588%, sum 1.793%
     - pass
   * - reset-domain crossings, top
     - ``bic_top/synth/synth.v``
     - none in 20,667 registers, clock gates and macros
     - pass
   * - scan enable in the shift mode
     - both levels' ``final.def`` with ``final.spef``
     - tile 3,956 and top 20,643 endpoints timed; setup +8,643.7 and
       +6,940.1 ps at SS, hold +27.4 and +64.8 ps at FF
     - pass

On the top of commit b651cab, the one before the late registers were taken
higher, the flat check failed its register skew at 122.5 ps (insertion
458.9 ps), which led to that change (runs/top_closure.rst). The figures of
the checks on the layouts of commit 72c45d2 are in the history of this
document.

Idle power
----------

The idle figure needs a second run of the power check on the bench's idle
run. Where ``signoff/bic_top.toml`` carries

.. code-block:: toml

   [vars]
   power_run = "test=workload"

   [power]
   workload = "$power_run"

the two runs are

.. code-block:: sh

   signoff run signoff/bic_top.toml
   signoff run signoff/bic_top.toml --only power -D power_run=test=idle --out build/signoff/bic_top.idle

and ``make check-power-bic_top`` reads ``build/signoff/bic_top/report.json``
and ``build/signoff/bic_top.idle/report.json``.

Broken inputs
=============

``make test-own-checks`` gives each check an input with a known fault and
requires the stated failure. The parsing of the report checks is tested on
the hand-made reports in ``tests/cases/own_checks/``.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - check
     - input
     - failure seen
   * - scan, tile
     - the tile's netlist with the first scan flop's ``SE`` tied low
     - ``FAIL scan_bic_tile: 1 of 4 chains did not pass the pattern``
   * - reset X
     - the RTL with ``out_valid``'s reset value taken out
     - ``FAIL reset_xprop: rtl-min: 471 samples with an unknown control
       output``
   * - reset domains
     - a gate-level case in which a ``pclk`` register takes the ``rst_n``
       synchronizer's output with no ``pclk`` flop between, beside a twin
       that has one and passes; the twin with a listed name that is not in
       it
     - ``FAIL reset_domains_rdc_bad: 1 violating cell in 1 register``;
       ``listed u_other.* matches no flop``
   * - gated flops
     - the tile's netlist with every clock gate replaced by an unknown cell
     - ``FAIL clock_gating_bic_tile: 0.00% of 3926 flops gated``
   * - SLVT
     - the tile's netlist with every RVT cell made SLVT
     - ``FAIL slvt_bic_tile: SLVT over 32% at bic_tile``
   * - idle power ratio
     - an idle report without ``power_mw``; one from another layout
     - ``no figure power_mw``; ``the runs read different layouts``
   * - static drop split
     - a top report at 2.3%; one whose run left ``ir`` out
     - ``over the limit at top, sum``; ``the ir check did not run``
   * - flat timing
     - a slack report with a line that is not read; a run that left three
       loaded drivers without parasitics
     - ``FAIL flat_timing: unread line in setup_slow.txt``; ``3 loaded
       drivers without parasitics at slow``
   * - CI routing check (``flow/ci_check.py``)
     - a final-stage summary with 108.67 ps of clock slew at TT, the
       figure that sign-off read on the top of commit 0130aeb
     - the row ``FAIL clock slew at TT, ps 108.67``
   * - scan enable
     - the tile's shift SDC with ``scan_en`` held at 1 by a second SDC
       that sources it and adds ``set_case_analysis``
     - ``FAIL scan_enable_bic_tile: 3956 of 3956 endpoints without a timed
       setup path at slow (3956 held at 1)``
