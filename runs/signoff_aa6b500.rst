Runs of the layout of commit aa6b500
====================================

The top's routed repair was changed for the ``in_ready`` output port. On the layouts of
commit bf1e7eb both levels signed off, but the own flat check over both levels read that
port at -29.3 ps at SS: the placer leaves the ``in_ready`` register with the input framing
counters in the middle of the strip, 263 um from its west pin, and its port path took some
250 ps of buffers. Commit aa6b500 changes the flow only; the RTL, the constraints, the
tile's layout (DEF MD5 ``124c6514``) and the top's stages up to detailed routing (route DEF
MD5 ``cc02642c``, as at bf1e7eb) are unchanged. Commit 8967ffe adds the picture of the new
layout, and the runs were made at 8967ffe. The sign-off command was version 1.6d.

What changed
------------

- flow/port_register_moves.tcl, run by the routed repair before its clock check: the
  register that drives ``in_ready`` moves to x = 200 um at its own height (62.9 um toward
  its pin) with the 43 cells of its exclusive next-state logic and of its output's buffers
  and inverters that lie within 20 um of it. The 19 buffers of its connections (those that
  feed only the group, and all that it drives) are taken out, the register takes its clock
  from ``clknet_leaf_64_clk``, the leaf within 30 um whose registers come nearest the mean,
  and legalizing places 65 cells anew; 115 nets are routed again.
- The rounds give the ``in_ready`` port 12 ps more setup margin (a budget of 352 ps for the
  rounds only), because they read it 10 to 12 ps better than the flat check.

Trials on the way
-----------------

All on the top's netlist and routing of bf1e7eb, in working builds, read by the final stage
(each corner in a session of its own, as sign-off times it) and by the own flat check.

================================================  ==============  =========  ==========  ====
trial                                             final, SS       flat, SS   hold, FF    kept
================================================  ==============  =========  ==========  ====
layouts of bf1e7eb                                +6.1 ps         -29.3 ps   +7.6 ps     no
moved after global placement (place stage)        -176.8 ps       n/a        +7.1 ps     no
moved on the routed layout, buffers behind it     +11.1 ps        +0.5 ps    +7.6 ps     no
the same, 12 ps more margin on the port           +11.1 ps        +5.7 ps    +7.6 ps     no
the same, connections buffered again (aa6b500)    +12.1 ps        +12.1 ps   +7.6 ps     yes
================================================  ==============  =========  ==========  ====

- After global placement, with the same group, the placement's repair kept the port at
  +31.6 ps on estimated wires, but the route stage's repair strung 45 buffers on the wire
  from ``u_input.beat_data[333]`` to ``u_input.low_beat[333]``, which runs east to x = 284 um,
  back to the west band and east again to x = 374 um, and ended at -245.6 ps; the routed
  repair left -160.2 ps. On the layout of bf1e7eb the same wire has seven buffers and
  +267.6 ps.
- On the routed layout, taking out only the buffers from 5 um west of the register's new
  place eastward kept the rest of the old port chain, which had been placed for the old
  place at 20 to 40 um steps; the flat check read the port at +0.5 ps. With 12 ps more margin
  in the rounds, +5.7 ps. With every buffer of the group's connections taken out and the
  rounds buffering the wires again (three buffers and the output buffer over 200 um), the
  port left the flat check's worst paths, whose first is a register path at +12.1 ps.
- The nearest leaves come 27 to 29 ps after the mean at SS; the leaves near the mean lie 50 um
  or more away. The routed repair's late-register step leaves the register on its leaf,
  since the net above it has 51.4 ps of slew at its buffer, over the 40 ps that a raise
  allows.

How the runs were made
----------------------

The sign-off ran in a clean checkout of 8967ffe with the commands that ``make signoff`` runs,
by hand so that the tile's and the top's whole runs could go side by side:

- The layout step (``make gds-bic_tile abstract-bic_tile gds-bic_top picture-bic_tile
  picture-bic_top``, ``THREADS=8``) ran at aa6b500 in that checkout, with the tile's build and
  the top's synthesis copied from the checkout of bf1e7eb, whose inputs they match; it redid
  the tile's routed repair (same database) and every stage of the top (16.5 minutes). The
  top's floorplan and route DEFs came out as at bf1e7eb, and its final DEF (MD5
  ``2d4d6d1c``) as in the working build's trial. The picture that it drew was committed as
  8967ffe, and the checkout moved to that commit.
- ``signoff run signoff/bic_top.toml -j 8 --record`` and, beside it,
  ``signoff run signoff/bic_tile.toml -j 4 --record``; then the idle power runs of both levels
  (``--only power`` on the idle window, their own ``--out``), ``make own-checks``,
  ``make handoff`` and ``make handoff-check``, all beside the top's run, and the two own checks
  that read the top's whole run again after it.
- ``make ci`` in a second clean checkout of 8967ffe built both levels from nothing beside the
  top's run and gave the same DEFs of both levels.

==========================  ======================================  =============  =======
run                         result                                  time           threads
==========================  ======================================  =============  =======
layout, both levels         top: setup +12.1 ps at SS, hold +7.6    990 s          8
                            ps at FF, clock slew 56.91 ps at TT
``tile-8967ffe``            SIGNOFF PASS, 27 passed                 1,367 s        4 jobs
``top-8967ffe``             SIGNOFF PASS, 29 passed                 10,745 s       8 jobs
idle power, tile and top    power passed (``--only power``)         beside         default
own checks                  14 of 14 pass (power ratio and drop     beside         4
                            split read again after the top's run)
``handoff-8967ffe``         26 views and the manifest               1,353 s        4
``make handoff-check``      exit 2 (listed faults)                  1,136 s        4
``make ci``                 5 of 5 passed, same DEFs                3,356 s        4
==========================  ======================================  =============  =======

Sign-off
--------

The top's run ended with ``SIGNOFF PASS bic_top: 29 passed``, and the tile's with
``SIGNOFF PASS bic_tile: 27 passed``. The top's clock check::

    port_skew/func/SS/clk: 0.027268 ns (at most 0.034), u_input.in_ready$_DFF_P_/CLK at 0.4356, mean 0.4084; 0 of 855 port registers over
    port_skew/func/TT/clk: 0.021428 ns (at most 0.034), u_input.in_ready$_DFF_P_/CLK at 0.3372, mean 0.3158; 0 of 855 port registers over
    port_skew/func/FF/clk: 0.019908 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.2853, mean 0.2654; 0 of 855 port registers over
    slew/func/TT: 35.184 ps (at most 60), u_input.beat_data[202]$_DFF_P_/CLK; 0 of 20602 pins over

The ``in_ready`` register is now the latest port register at SS and TT, 27.3 ps after the
mean at SS against 34 ps allowed. Its timing::

    slack output_setup/func/SS | 0.05829 ns (at least 0), u_input.in_ready$_DFF_P_/QN to in_ready
    slack setup/func/SS | 0.012063 ns (at least 0), g_network[1].u_inverse.rank1_q[194]$_DFF_P_/QN to g_network[1].u_inverse.g_lane[8].g_pass.rank2_q[11]$_DFF_P_/D
    slack hold/func/FF | 0.007611 ns (at least 0), g_network[1].u_forward.g_group[1].g_odd_preadd.g_lane[1].twiddle_q[41]$_DFF_P_/QN to g_network[1].u_forward.g_group[1].g_odd_preadd.g_lane[1].twiddle_q[29]$_DFF_P_/SI

The port path went from +6.1 to +58.3 ps at SS; the path into the register from the beat flag
``u_input.beat_valid`` in the west band keeps +17.6 ps. Setup is +453.9 ps in the shift mode.
The report gives 318.89 mW (the memories 43.94 mW with their fixed 28 mW), drop 1.588%
(11.1 mV) on ``VDD`` and 1.310% on ``VSS``, coverage 98.1% of lines and 94.7% of branches,
mutants 30 of 30 and control 14 of 20, and 65,334 synthesized cells. The twelve bench runs
took 26.2 s by the simulator's wall times, beside the tile's run, the own checks and the
hand-off, 1.2 s over the 25 s aim. The tile's run gave the figures of tile-bf1e7eb: setup
+16.9 ps, hold +4.3 ps, 13.77 mW, drop 0.205%, mutants 29 of 30 and control 18 of 20.

Own checks
----------

All fourteen own checks pass. The flat timing check over both levels::

    corner   setup ps    hold ps  latency min  latency max    skew ps
    slow         12.1       20.5        358.2        473.8      115.6
    fast        140.5        7.6        228.1        316.1       88.0
    PASS flat_timing: slack met at both corners, insertion at most 650 ps, skew at most 120 ps

Its worst setup path is ``g_network[1].u_inverse.g_lane[8].g_pass.rank2_q[11]`` at +12.1 ps;
``in_ready`` is not among the ten worst of its group, the tenth of which keeps +16.1 ps. The
skew runs from ``u_memories.eq_rx[44]`` to ``u_memories.eq_tap[310]``, 4.4 ps inside its limit.
With a gate's inputs taken as switching together the check reads -63.9 ps at SS, as before
(not judged). The idle power ratio is 7.03% (19.32 of 274.95 mW) and the drop split 0.205% +
1.588% = 1.793%, both read again after the top's run. The scan enable is timed at all 3,956 and
20,643 endpoints (setup +8,643.7 and +6,940.1 ps at SS, hold +27.4 and +64.8 ps at FF), the
reset-domain check finds no violation in 20,667 registers, clock gates and macros, the SLVT
share is 16.29% (tile) and 17.33% (both levels), and 97.91% of 83,418 flops sit behind a clock
gate. Every scan chain shifts intact (83,404 flops at the top).

``make handoff-check`` read each of the twelve SDC files alone and compared 7,962 port checks.
The only faults are the top's ``rst_n`` and ``presetn`` setup, 58.3 to 90.9 ps better in the
models, and the GDS of both levels past the outline (and four corner squares of the tile's
rails in its LEF), all listed before; every other port agrees within 3.7 ps.

What did not run
----------------

``make release`` did not run on this layout. The tile, whose release run failed on its control
mutants (10 of 20 by its main bench, bar 14) at ce7651b, is unchanged, so the release bars stay
missed.
