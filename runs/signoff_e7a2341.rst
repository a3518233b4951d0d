Runs of the layout of commit e7a2341
====================================

The top was laid out again for its port register skew. On the layout of commit 7c6cdc4 the
top's sign-off failed only its clock check: the ``in_ready`` register was clocked 49.9 ps
after the mean of the 855 port registers at SS (38.2 ps at TT), against 34 ps, and the own
flat check read a setup miss of 0.6 ps at ``in_ready`` and a clock skew of 124.7 ps over both
levels. Commit e7a2341 makes the repair stage on the routed layout take registers that the
routed tree clocks late one level up the tree, on extracted wires. Nothing before that stage
changed, and the tile's layout came out with the same DEF as before (MD5 ``124c6514``). The
sign-off command was version 1.6d.

Every result below comes from one ``make signoff`` in a clean checkout of e7a2341 with an
empty build folder (``THREADS=8``, ``SIGNOFF_JOBS=6``), and from ``make handoff`` and
``make handoff-check`` in the same checkout, which ran beside the top's sign-off with 4
threads. ``make ci`` ran in a second clean checkout beside them.

==========================  ======================================  =============  =======
run                         result                                  time           threads
==========================  ======================================  =============  =======
layout, both levels         top: setup +4.9 ps at SS, hold +2.6 ps  1,188 s        8
                            at FF (flow's final timing)
``tile-e7a2341``            SIGNOFF PASS, 27 passed                 973 s          6 jobs
``top-e7a2341``             SIGNOFF PASS, 29 passed                 10,239 s       6 jobs
idle power, tile and top    power passed (``--only power``)         283 s, 1,017 s 6 jobs
own checks                  PASS own-checks: 14 checks              546 s          8
``handoff-e7a2341``         26 views and the manifest               about 19 min   4
``make handoff-check``      exit 2 (listed faults)                  about 17 min   4
``make ci``                 5 of 5 passed                           3,242 s        4
==========================  ======================================  =============  =======

The manifest names the run ``handoff-e7a2341-dirty``: the checkout then held the picture that
the layout step had drawn again and the figures that the tile's run had written to
runs/signoff.csv, and no source file had changed.

The clean build gave the same placement and clock tree as the build of 7c6cdc4 (equal DEF
of the tree stage) and the same top DEF as a trial of the new stage on the routed database
of 7c6cdc4 with 4 threads (MD5 ``786fbe3d``).

The late registers on the routed layout
---------------------------------------

The tree stage takes registers more than 30 ps after the mean one level up, on estimated
wires. Timed with sign-off's parasitics, the routed layout of 7c6cdc4 had ten registers
more than 40 ps after the mean at SS, eight of them under one leaf branch
(``clkbuf_8_8__f_clk``, a BUFx4 with a 53 ps output slew, and the leaves below it)::

    u_input.in_ready$_DFF_P_/CLK            422.4 ps  +50.0   clknet_leaf_47_clk
    u_input.beat[0]$_DFF_P_/CLK             426.0 ps  +53.5   clknet_leaf_45_clk
    u_reset_pipeline.tile_rst_n[6]$_DFF_P_  426.3 ps  +53.8   clknet_10_1__f_clk

The flow's port register list had left out the registers at the scan chains' ends, which are
timed in the functional mode: ``u_input.low_beat[152]``, at the end of chain 3, was the third
port register over 34 ps in sign-off. The list now counts them (855 registers, as sign-off).

The repair stage now raises, on extracted wires, every port register more than 20 ps after
the mean at the slow corner and every other register more than 40 ps after it, and routes
the changed clock nets again before its rounds. The layout tool's extraction read these
registers about 7 ps earlier than sign-off (``in_ready`` +42.4 against +50.0 ps), hence the
lower limit for port registers. On this layout it raised 20 registers; the flow's furthest
port register went from +42.4 to +18.3 ps at the slow corner, and its final timing from
+1.3 to +4.9 ps of setup at SS, with hold at FF unchanged at +2.6 ps.

Sign-off
--------

The top's run passed every check. Its clock check::

    PASS  clocks       16 of 16 items passed, 8630 s
    port_skew/func/SS/clk: 0.025805 ns (at most 0.034), u_input.in_ready$_DFF_P_/CLK at 0.3982, mean 0.3724; 0 of 855 port registers over
    port_skew/func/TT/clk: 0.024981 ns (at most 0.034), u_input.beat_data[382]$_DFF_P_/CLK at 0.3116, mean 0.2866; 0 of 855 port registers over
    port_skew/func/FF/clk: 0.027721 ns (at most 0.034), u_input.beat_data[382]$_DFF_P_/CLK at 0.2678, mean 0.2401; 0 of 855 port registers over
    slew/func/TT: 58.506 ps (at most 60), u_reset_pipeline.tile_rst_n[11]$_DFF_P_/CLK; 0 of 20604 pins over

The clock slew at TT rose from 47.8 to 58.5 ps: eight of the raised registers moved onto
``clknet_8_8__f_clk``, a BUFx4 net that also clocks ``tile_rst_n[11]``. The raise does not
resize a driver or bound the load it adds, so that margin (1.5 ps) is thin.

Setup is +4.9 ps at SS (``u_output.load`` into the enable of ``out_data[60]``; +415.7 ps in
the shift mode) and hold +2.6 ps at FF (``u_memories.rb_tap[108]`` into the scan input of
``g_network[0].u_inverse.out_q[117]``). The run ended in 10,239 s with ``SIGNOFF PASS bic_top:
29 passed``. Its report gives 319.33 mW (the memories 43.81 mW with their fixed 28 mW), drop
1.597% on ``VDD`` and 1.190% on ``VSS``, coverage 98.1% of lines and 94.7% of branches, mutants
30 of 30 and control 14 of 20 (the same six survivors), and 65,378 synthesized cells. The
twelve bench runs took 31.6 s by the simulator's wall times, beside the other checks, within
the 40 s budget and over the 25 s aim; a bench-only run afterwards (``--only bench -j 4`` on an
otherwise idle machine) summed 32.5 s. The tile's run gave the figures of tile-3f929db:
setup +16.9 ps, hold +4.3 ps, 13.77 mW, drop 0.205%.

The own checks, run last on the same layouts and runs, all pass. The flat timing check over
both levels::

    corner   setup ps    hold ps  latency min  latency max    skew ps
    slow          4.8       16.9        326.1        443.6      117.5
    fast        128.6        2.6        206.5        299.7       93.2
    PASS flat_timing: slack met at both corners, insertion at most 650 ps, skew at most 120 ps

The latest registers are now a tile's (``g_tile[1]``'s reorder slots, 443.6 ps) and the
earliest the strip's ``u_memories.eq_rx`` registers beside the memories (326.1 ps), so the
skew keeps 2.5 ps of its limit. The idle power ratio is 7.03% (19.36 of 275.52 mW), the drop
split 0.205% + 1.597% = 1.803%, the scan enable is timed at all 3,956 and 20,643 endpoints
(setup +8,643.7 and +7,002.0 ps at SS, hold +27.4 and +30.0 ps at FF), and the reset-domain
check finds no violation in 20,669 registers, clock gates and macros.

``make handoff-check`` read each of the twelve SDC files alone in OpenSTA 3.1.0 and compared
7,962 port checks. The only faults are the top's ``rst_n`` and ``presetn`` setup, 61.1 to
142.2 ps better in the models, and the GDS of both levels past the outline (and four corner
squares of the tile's rails in its LEF), all listed before; every other port agrees within
2.6 ps.

What did not run
----------------

``make release`` did not run on this layout. The tile, whose release run failed on its
control mutants (10 of 20 by its main bench, bar 14) at ce7651b, is unchanged, so the release
bars stay missed.
