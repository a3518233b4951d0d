Runs of the layout of commit 7c6cdc4
====================================

The top was laid out again for three repairs: the APB block's reset crossings (commit
26f280f), the scan enable timed in the shift mode (commits e4e1b11 and 7c6cdc4), and the
memories' power in the static drop (commit 3f929db). The tile's RTL and constraints for its
layout did not change, and its layout came out with the same DEF as at f971b51 (MD5
``124c6514``). The sign-off command was version 1.6d.

The machine had been replaced, so every layout was built anew. The layouts ran in three build
folders in turn, each from the committed sources of its commit, with ``THREADS=8`` or 6. Sign-off
ran in a clean checkout with the lock folder beside it. ``make signoff`` itself did not run: its
steps ran one by one with the same commands (``signoff run ... -j 6 --record``, the idle power
runs and ``make own-checks``), so that the tile's run could start while the top was still being
laid out.

==========================  ======================================  =============  =======
run                         result                                  time           threads
==========================  ======================================  =============  =======
top layout, 26f280f         setup +10.2 ps, hold -2.2 ps at FF      about 25 min   8
                            (flow's final timing)
top layout, 81bf2f9         setup +10.0 ps, hold +1.0 ps            about 25 min   8
top layout, 7c6cdc4         setup +1.3 ps, hold +2.6 ps             about 27 min   6
``tile-3f929db``            SIGNOFF PASS, 27 passed                 1,364 s        4 jobs
``top-7c6cdc4``             SIGNOFF FAIL: clocks (port skew);     11,345 s       6 jobs
                            every other check passed
idle power, tile and top    power passed (``--only power``)         304 s, 1,302 s
own checks                  FAIL own-checks: check-clock-bic_top     about 10 min   4
                            (power and drop split after the run)
``handoff-58afbed``         26 views and the manifest               1,547 s        4
``make handoff-check``      exit 2 (listed faults)                  1,182 s        4
==========================  ======================================  =============  =======

The tile's run ran in the working tree of commit 3f929db. Its inputs, the tile's RTL,
constraints, configuration and layout, are the same at 7c6cdc4.

First layout: the reset crossings
---------------------------------

With the new reset control, the flow's final timing of the top missed hold at FF on four
paths from ``in_data`` into the input beat registers::

    Startpoint: in_data[234] (input port clocked by clk)
    Endpoint: u_input.beat_data[234]$_DFF_P_
         -2.2   slack (VIOLATED)

The routed repair rounds had read that path at +11.9 ps. Timing the database of the rounds
again after its extraction, with the constraints read after the parasitics, gave +7.8 ps,
and the rest of the gap is the extraction: sign-off's reads the input beat registers' clock
up to 16 ps later than the router's, and the ports' reference register about 6 ps later.
The rounds now give the streaming inputs 10 ps more hold margin (commit 81bf2f9). The tile
takes no such setting, and its layout did not change.

Second layout: scan_en in the shift mode
----------------------------------------

The own scan-enable check, on the first layout, found that the APB crossing bounds, which
named whole registers, caught ``scan_en`` at the SE pins of ``prdata_q`` and ``pslverr_q``::

    FAIL scan_enable_bic_top: worst setup -716.2 ps at slow (u_apb.u_pclk_side.prdata_q[14]/SE)

The bounds now end at the registers' D pins (commit 7c6cdc4). Synthesis and placement of the
top came out the same, and the clock tree and the repair changed with the scan enable's hold
paths into those registers. The third layout is the one signed off.

=================  ===============  ===============  ===============
flow's final       26f280f          81bf2f9          7c6cdc4
=================  ===============  ===============  ===============
setup, SS          +10.2 ps         +10.0 ps         +1.3 ps
hold, FF           -2.2 ps          +1.0 ps          +2.6 ps
hold buffers       not counted      18,184           18,507
=================  ===============  ===============  ===============

The worst setup path of the third layout is the output stage's load register into
``out_data[33]``'s enable, and the worst hold path runs from ``u_memories.rb_tap[108]`` into
the inverse network.

Sign-off
--------

The top's run passed every check that had ended when this record was written, setup and hold
in both modes among them (slack 48 of 48 items), and failed one, the port register skew of
``clk``::

    FAIL  clocks       14 of 16 items passed, 9346 s
            fail port_skew/func/SS/clk: 0.049862 ns (at most 0.034), u_input.in_ready$_DFF_P_/CLK at 0.4223, mean 0.3725; 3 of 855 port registers over
            fail port_skew/func/TT/clk: 0.038221 ns (at most 0.034), u_input.in_ready$_DFF_P_/CLK at 0.3249, mean 0.2867; 1 of 855 port registers over
    PASS  ir           2 of 2 items passed, 10356 s
    PASS  macros       15 of 15 items passed, 10468 s

The static drop with the memories' power from their views plus 3 mW for each SRAM and 2 mW
for each register file is 1.60% on ``VDD`` (11.2 mV) and 1.19% on ``VSS`` (8.3 mV), from the
drop check's logs, against 1.009% at ce7651b with the views' power alone. With the tile's
0.205% the split is 1.805% of the 2.5%. The run ended in 11,345 s with ``SIGNOFF FAIL bic_top (not signed off): 28 passed; failed:
clocks``. Its report gives 319.34 mW (the memories 43.81 mW with their fixed 28 mW), drop
1.597%, coverage 98.1% of lines and 94.7% of branches, mutants 30 of 30 and control 14 of 20,
and 65,378 synthesized cells. The idle power ratio and the drop split, run after it, pass:
7.03% of standard-cell power (19.37 of 275.53 mW) and 1.803%.

The own checks ran on the same layouts before the top's report existed; every other own check
passed but the flat timing check::

    corner   setup ps    hold ps  latency min  latency max    skew ps
    slow         -0.6       18.6        326.1        450.8      124.7
    fast        118.4        2.6        206.5        299.7       93.2
    FAIL flat_timing: setup -0.6 ps at slow; skew 124.7 ps at slow

``make handoff-check`` read each of the twelve SDC files alone in OpenSTA 3.1.0 and compared
7,962 port checks: the only faults are the top's ``rst_n`` and ``presetn`` setup, 61 to 142 ps
better in the models, and the GDS of both levels past the outline, both listed before.

What did not run
----------------

``make release`` did not run on this layout. The tile, whose release run failed on its
control mutants (10 of 20 by its main bench, bar 14) at ce7651b, is unchanged, so the release
bars stay missed.
