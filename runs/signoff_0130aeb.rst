Runs of the layout of commit 0130aeb
====================================

The top was laid out again for the reset crossings. The flop that carries each reset pin into
the other APB half had sampled a whole two-flop synchronizer since commit 26f280f, so each half
left reset one edge of its clock late, and ``STATUS[0]`` read 1 from ``pclk`` edge 10 after
``rst_n`` alone (11 at the latest, 110 ns) instead of edge 8 (10, 100 ns). Commit 254ff10 has
the flop sample the crossing's first stage, and the top bench's reset_short run now requires
the ``STATUS`` read decoded on ``pclk`` edge 9 after ``rst_n`` alone to return 1: on the RTL of
82aa881 it failed with ``STATUS read 0x00000000 (pslverr 0) on pclk edge 9 after rst_n alone``,
and on 254ff10 the bench passed 16 of 16 items. The APB unit bench's bound went back to 100 ns,
on which the old RTL fails 18 of 5,738 checks.

The change removed two flops of the top's 65,378 cells, and the layout moved with it. Commits
530ecac to 0130aeb change the flow's clock tree raise and the routed repair, below. The tile is
unchanged (same DEF, MD5 ``124c6514``). The sign-off command was version 1.6d.

Every result below comes from one ``make signoff`` in a clean checkout of 0130aeb with an
empty build folder (``THREADS=8``, ``SIGNOFF_JOBS=6``). The idle power runs, the own checks,
``make handoff`` and ``make handoff-check`` ran in the same checkout beside the tile's and the
top's sign-off, with the commands that ``make signoff`` runs after them, and ``make ci`` in a
second clean checkout beside them.

==========================  ======================================  =============  =======
run                         result                                  time           threads
==========================  ======================================  =============  =======
layout, both levels         top: setup +28.2 ps at SS, hold +5.3    1,354 s        8
                            ps at FF (flow's final timing)
``tile-0130aeb``            SIGNOFF PASS, 27 passed                 1,025 s        6 jobs
``top-0130aeb``             SIGNOFF FAIL, 28 passed, clocks failed  11,881 s       6 jobs
idle power, tile and top    power passed (``--only power``)         beside         6 jobs
own checks                  13 of 14 pass; flat timing fails on     beside         4
                            skew (139.8 ps)
``handoff-0130aeb``         26 views and the manifest               beside         4
``make handoff-check``      exit 2 (listed faults)                  beside         4
``make ci``                 5 of 5 passed                           3,579 s        4
==========================  ======================================  =============  =======

The idle power runs, the own checks and the hand-off are the commands that ``make signoff`` runs
after the whole runs; they ran beside the top's run on the same layouts, and the two own checks
that read the whole runs' reports (idle power ratio, drop split) ran again after it. The script
was stopped once the top's run had ended; its own idle power run of the tile, which it had just
started, emptied that run's folder, so the tile's idle power run was made again before the idle
power ratio was read. The
manifest names the run ``handoff-0130aeb-dirty``: the checkout then held the picture that the
layout step had drawn again and the figures that the tile's run had written to
runs/signoff.csv, and no source file had changed. ``make ci`` built the same top DEF as
``make signoff`` (MD5 ``08d1480f``).

The top of 254ff10
------------------

Laid out with the flow of e7a2341, the new netlist gave a clock tree whose mean arrival at the
top's registers was 407.6 ps at SS (370.3 ps at e7a2341), with a late cluster around the
input, output and APB logic. The tree stage moved 475 late registers onto the nets above their
leaves, 130 of them onto ``clknet_leaf_30_clk``, and the routed repair moved 353 more, 229 of
them onto ``clknet_9_3__f_clk``. The loaded buffers made the registers later, not earlier: the flow read
port registers up to 91.7 ps after the mean at SS after the repair, and a final setup of
-1.9 ps at ``in_ready``.

==================================================  =============  ==========  ===========
flow (layout tool's readings, top)                  254ff10        trial       0130aeb
==================================================  =============  ==========  ===========
tree stage: registers moved (leaves moved whole)    475 (0)        425 (40)    113 (7)
routed repair: registers moved (leaves whole)       353 (0)        161 (15)    44 (0)
furthest port register at SS after the repair       +91.7 ps       +36.2 ps    -25.9 ps
setup after the rounds, SS                          +2.2 ps        -56.6 ps    +22.7 ps
final stage, each corner on its own: setup, hold    -1.9, n/a      -71.1, 7.9  +28.2, +5.3
==================================================  =============  ==========  ===========

The trial moved every leaf whose pins were at least three quarters late as a whole, by
connecting the leaf's buffer to the net above its driver, which moves the leaf one buffer
earlier for one pin of load. It kept the port registers closer to the mean, but its tree stage
took 40 ps of setup from the long input paths into the beat registers (``beat_data[327]`` to
``high_beat[327]``, -71.2 ps through 30 buffers), whose capture the placement's repair had
timed against their late clock. Commit 530ecac moves whole only the leaves that hold a port
register and moves at most six single registers onto one net; raising the output gate two
levels instead of one, tried beside it, put the output registers 41 ps early. A trial of
moving every mostly late leaf whole in the routed repair only (on the routed database of
530ecac) put 18 leaf buffers on ``clknet_9_3__f_clk``, and ``u_output.second_beat`` went to
+40.8 ps after the mean at SS, so 7e2d7f2 keeps both stages to the port registers' leaves.

The routed layout of 530ecac also left a loop of M1 in ``clknet_leaf_11_clk`` at the clock
pin of ``g_network[0].u_inverse.u_clock_gate`` (the final stage's wiring check: 1 fault, which
fails the CI's routing check). Routed afresh before the rounds (3a58d94) it came back; after the
rounds, with its driver moved eight sites and legalized back onto its site (0130aeb), it routed
without one, and the rounds' figures stayed at +22.7 ps setup and +8.2 ps hold.

Sign-off
--------

The top's run ended with ``SIGNOFF FAIL bic_top (not signed off): 28 passed; failed: clocks``.
Its clock check::

    port_skew/func/SS/clk: 0.021069 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.4344, mean 0.4133; 0 of 855 port registers over
    port_skew/func/TT/clk: 0.021367 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.341, mean 0.3196; 0 of 855 port registers over
    port_skew/func/FF/clk: 0.021622 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.2904, mean 0.2688; 0 of 855 port registers over
    slew/func/TT: 108.67 ps (at most 60), u_reset_pipeline.tile_rst_n[5]$_DFF_P_/CLK; 17 of 20602 pins over

The slew fails on ``clknet_11_4__f_clk``, a BUFx8 net that drives five leaf buffers and, after the
raise, twelve registers: the tree stage moved six onto it (``tile_rst_n[4]``, ``tile_rst_n[5]`` and
four ``u_input.init_row`` registers) and the routed repair six more (``init_row``), because the cap of
six counts only the registers that one step adds. The flow checks clock slew only against the
library's limits, so it did not see it. The cap must count the registers that the net already
carries, or the driver must be sized; the top needs a new layout and sign-off.

Setup is +28.2 ps at SS (``g_network[1].u_inverse.rank1_q[38]/QN`` to ``g_network[1].u_inverse.g_lane[5].g_preadd.total_q[12]/D``; +410.6 ps in the shift mode) and hold
+5.3 ps at FF (``u_input.low_beat[381]/QN`` to ``u_memories.g_side[1].g_half[1].u_rx.u_macro/wd_in[93]``). The report gives 320.21 mW (the memories 43.95 mW with
their fixed 28 mW), drop 1.59% (11.2 mV) on ``VDD`` and 1.30% on ``VSS``, coverage 98.1% of lines and 94.7% of branches, mutants 30 of 30 and control
14 of 20 (the same six survivors), and 65,334 synthesized cells. The twelve bench runs took 33.6 s by the simulator's wall
times, beside the other runs. The tile's run gave the figures of tile-e7a2341: setup +16.9 ps,
hold +4.3 ps, 13.77 mW, drop 0.205%.

``make handoff-check`` read each of the twelve SDC files alone in OpenSTA 3.1.0 and compared
7,962 port checks. The only faults are the top's ``rst_n`` and ``presetn`` setup, 58.1 to
90.3 ps better in the models, and the GDS of both levels past the outline (and four corner
squares of the tile's rails in its LEF), all listed before; every other port agrees within
2.3 ps.

Own checks
----------

Thirteen of the fourteen own checks pass. The flat timing check over both levels fails on the
clock skew::

    corner   setup ps    hold ps  latency min  latency max    skew ps
    slow         16.8       19.9        364.1        503.9      139.8
    fast        144.8        5.3        232.7        324.6       91.9
    FAIL flat_timing: skew 139.8 ps at slow

The latest register is ``u_apb.u_clk_side.command_data_q[17]`` (503.9 ps, late with its
derate) and the earliest ``u_memories.eq_rx[44]`` (364.1 ps, early). The routed repair left
334 registers of the sequencer and of the APB block's ``clk`` half 40 to 59.7 ps after the
top's mean at SS on their leaves, at its cap of six single registers a net; moving their
leaves whole loaded the net above them (the trial above). The insertion, 503.9 ps, keeps its
650 ps limit. The idle power ratio is 7.05% (19.48 of 276.25 mW), the drop split
0.205% + 1.594% = 1.799%, the scan enable is timed at all 3,956 and 20,643 endpoints (setup +8,643.7 and
+7,185.7 ps at SS, hold +27.4 and +70.8 ps at FF), the reset-domain check finds no violation
in 20,667 registers, clock gates and macros, and the SLVT share is 16.29% (tile) and 17.72%
(top).

What did not run
----------------

``make release`` did not run on this layout. The tile, whose release run failed on its control
mutants (10 of 20 by its main bench, bar 14) at ce7651b, is unchanged, so the release bars stay
missed.
