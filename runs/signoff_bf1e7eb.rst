Runs of the layout of commit bf1e7eb
====================================

The top was laid out again for its clock tree. On the layout of commit 0130aeb, the first
after the reset crossing mend of commit 254ff10, sign-off failed the top's clock slew
(108.67 ps at TT on ``clknet_11_4__f_clk``) and the own flat check its skew over both levels
(139.8 ps at SS against 120 ps). Commits fb4f842 to bf1e7eb change the flow only; the RTL,
the constraints and the tile's layout (DEF MD5 ``124c6514``) are unchanged. The sign-off
command was version 1.6d.

What changed
------------

- fb4f842: the final stage times the typical corner as well, in a session of its own, and
  each corner reports the largest slew at the registers' and memories' clock pins. The CI's
  routing check fails a level over 60 ps at TT; 456e1d8 gives that check a broken input.
- ab035c8: in the tree stage, a branch whose registers come more than 25 ps after the mean at
  SS loses the first buffer of a pair within 10 um, and a branch more than 20 ps late whose
  pins see over 45 ps of slew takes the next buffer size. The raise of single late registers
  counts the registers a net already carries against its cap of six, moves port registers
  first, and moves a register only where the net's slew at the leaf buffer is at most 40 ps
  at SS. The tree stage also raises port registers over 20 ps late.
- bf1e7eb: after the routed repair's rounds and hold trim, the cells on the worst path to
  each register endpoint still under the 9 ps setup margin take the SLVT flavour of the same
  cell (416 cells on 48 paths, one back for hold).

Trials on the way
-----------------

All on the top's netlist of 0130aeb, in the working build, read by the final stage (each
corner in a session of its own, as sign-off times it) unless named otherwise.

==============================================  ================  =========  =============  ====
trial                                           setup, SS         hold, FF   clock slew TT  kept
==============================================  ================  =========  =============  ====
late branches resized only, cap counted         +11.1 ps          +7.5 ps    92.41 ps (6)   no
buffers of pairs taken out (tree of bf1e7eb)    -4.8 ps           +7.6 ps    56.91 ps (0)   yes
the same, ``in_ready`` in the west band         -360 ps (route)   n/a        n/a            no
the same, ``in_ready`` one level up (ab035c8)   -140 ps (repair)  n/a        n/a            no
rounds with the output budgets relaxed          -3.2 ps           +7.6 ps    56.91 ps (0)   no
threshold flavour on the last paths (bf1e7eb)   +6.1 ps           +7.6 ps    56.91 ps (0)   yes
==============================================  ================  =========  =============  ====

Setup figures without a note are the final stage's readings; "route" and "repair" are the
layout tool's readings at the end of the route stage and of the routed repair's rounds. The
count in brackets is the clock pins over 60 ps.

- Resizing alone: the raise then put a register 149 um from a BUFx12 on its net's far end,
  88.1 ps at SS by the layout tool; counting a net's load alone did not prevent that, hence the
  slew limit.
- With the buffers of pairs taken out, the tree stage moved no register, and the in_ready
  register, no longer raised, sat 18 ps after the mean with a port path of some 250 ps of
  buffers from the middle of the strip. The rounds read it at -17.6 ps, because the layout
  tool counts an output budget from the early clock arrival at the reference register (a
  spread of 51.2 ps at SS), stopped for too little gain, and left
  ``g_network[1].u_forward`` twiddle1_q[27] to rank3_q[239] at -4.8 ps.
- In the west band the in_ready register moved the placement of the beat registers' loads,
  and the route stage's repair ended at -360 ps on ``u_input.high_beat[159]``.
- One level up the tree, its own input paths from the output stage's pointer in the east band
  missed by 60 ps in the tree stage and the routed repair ended at -140 ps.
- Rounds that read the output budgets 51.2 ps looser ended at +9.5 ps in their own reading,
  and the final stage read in_ready at -3.2 ps, where without the change it had been outside
  the five worst paths (+4.8 ps or more), so the rounds keep the layout tool's reading of the
  ports.

How the runs were made
----------------------

The sign-off ran in a clean checkout of bf1e7eb with the commands that ``make signoff`` runs,
by hand so that the tile's and the top's whole runs could go side by side:

- The layout step (``make gds-bic_tile abstract-bic_tile gds-bic_top picture-bic_tile
  picture-bic_top``, ``THREADS=8``) had first run at ab035c8 in that checkout (tile DEF MD5
  ``124c6514``, as before). For bf1e7eb, the top's stages from floorplan to detailed routing
  were taken from the working build, where the same flow had built them with the tree stage of
  bf1e7eb, and its routed repair and final stage from a run of bf1e7eb's scripts on that
  routing; ``make -o build/bic_top/final/final.odb`` then made the GDS and the pictures.
  ``make ci`` in a second clean checkout of bf1e7eb built both levels from nothing and gave the
  same top DEF (MD5 ``cedd8ba4``) and tile DEF, so the signed layout is the one that the
  committed files build.
- ``signoff run signoff/bic_top.toml -j 8 --record`` and, beside it,
  ``signoff run signoff/bic_tile.toml -j 4 --record``; then the idle power runs of both levels
  (``--only power`` on the idle window, their own ``--out``), ``make own-checks``,
  ``make handoff`` and ``make handoff-check``, all beside the top's run, and the two own checks
  that read the whole runs' reports again after it.

==========================  ======================================  =============  =======
run                         result                                  time           threads
==========================  ======================================  =============  =======
layout, top, final stage    setup +6.1 ps at SS, hold +7.6 ps at    n/a (staged)   8
                            FF, clock slew 56.91 ps at TT
``tile-bf1e7eb``            SIGNOFF PASS, 27 passed                 1,076 s        4 jobs
``top-bf1e7eb``             SIGNOFF PASS, 29 passed                 10,186 s       8 jobs
idle power, tile and top    power passed (``--only power``)         beside         default
own checks                  13 of 14 pass; flat timing fails on     beside         2
                            setup at ``in_ready`` (-29.3 ps)
``handoff-bf1e7eb-dirty``   26 views and the manifest               beside         4
``make handoff-check``      exit 2 (listed faults)                  beside         4
``make ci``                 5 of 5 passed, same top DEF             3,031 s        4
==========================  ======================================  =============  =======

The manifest names the run ``handoff-bf1e7eb-dirty``: the checkout then held the picture that
the layout step had drawn again, and no source file had changed.

Sign-off
--------

The top's run ended with ``SIGNOFF PASS bic_top: 29 passed``, and the tile's with
``SIGNOFF PASS bic_tile: 27 passed``. The top's clock check::

    port_skew/func/SS/clk: 0.02093 ns (at most 0.034), u_output.second_beat$_DFFE_PP_/CLK at 0.429, mean 0.4081; 0 of 855 port registers over
    port_skew/func/TT/clk: 0.01958 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.3352, mean 0.3156; 0 of 855 port registers over
    port_skew/func/FF/clk: 0.019924 ns (at most 0.034), u_input.beat_data[185]$_DFF_P_/CLK at 0.2852, mean 0.2653; 0 of 855 port registers over
    slew/func/TT: 35.184 ps (at most 60), u_input.beat_data[202]$_DFF_P_/CLK; 0 of 20602 pins over

The flow's final stage read the clock slew at TT at 56.91 ps, since it counts the memories'
clock pins as well. Setup is +6.1 ps at SS at the ``in_ready`` output port
(``output_setup/func/SS``: ``u_input.in_ready/QN`` to ``in_ready``), the same figure as the
final stage's, and +11.8 ps between registers
(``g_network[1].u_inverse.rank1_q[193]/QN`` to
``g_network[1].u_inverse.g_lane[8].g_pass.rank2_q[11]/D``); +453.9 ps in the shift mode.
Hold is +7.6 ps at FF (``g_network[1].u_forward.g_group[1].g_odd_preadd.g_lane[1].twiddle_q[41]``
to ``twiddle_q[29]``'s scan input). The report gives 318.92 mW (the memories 43.94 mW with
their fixed 28 mW), drop 1.588% (11.1 mV) on ``VDD`` and 1.309% on ``VSS``, coverage 98.1% of
lines and 94.7% of branches, mutants 30 of 30 and control 14 of 20,
and 65,334 synthesized cells. The twelve bench runs took 24.4 s by the simulator's wall times,
beside the tile's run and the own checks. The tile's run gave the figures of tile-0130aeb:
setup +16.9 ps, hold +4.3 ps, 13.77 mW, drop 0.205%.

Own checks
----------

Thirteen of the fourteen own checks pass. The idle power ratio is 7.03% (19.32 of 274.98 mW)
and the drop split 0.205% + 1.588% = 1.793%, both read again after the top's run. The flat timing check over both levels passes its skew and fails its setup::

    corner   setup ps    hold ps  latency min  latency max    skew ps
    slow        -29.3       20.1        358.0        471.5      113.5
    fast         96.6        7.6        228.1        314.6       86.5
    FAIL flat_timing: setup -29.3 ps at slow

The only failing endpoint is the ``in_ready`` output port; the next is
``g_network[1].u_inverse.g_lane[7].g_preadd.total_q[9]`` at +11.8 ps. The flat check times in
the layout tool, which counts an output budget from the early clock arrival at the reference
register. The final stage, which times each corner on its own as sign-off does, read the same
port at +6.1 ps, and sign-off +6.1 ps. The scan enable is timed at all 3,956 and 20,643 endpoints (setup
+8,643.7 and +6,941.4 ps at SS, hold +27.4 and +64.4 ps at FF), the reset-domain check finds no
violation in 20,667 registers, clock gates and macros, the SLVT share is 16.29% (tile) and 17.41%
(top), and 97.91% of 83,418 flops sit behind a clock gate.

``make handoff-check`` read each of the twelve SDC files alone in OpenSTA 3.1.0 and compared
7,962 port checks. The only faults are the top's ``rst_n`` and ``presetn`` setup, 58.3 to
90.9 ps better in the models, and the GDS of both levels past the outline (and four corner
squares of the tile's rails in its LEF), all listed before; every other port agrees within
3.6 ps.

What did not run
----------------

``make release`` did not run on this layout. The tile, whose release run failed on its control
mutants (10 of 20 by its main bench, bar 14) at ce7651b, is unchanged, so the release bars stay
missed.
