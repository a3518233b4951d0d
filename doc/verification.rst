=====================================
Onaga-SSBI top-level verification
=====================================

The top-level testbench ``bic_top_tb`` (``tb/bic_top_tb.sv``) drives
``bic_top`` only through its ports, as the interface document describes
them, and checks every output beat against the reference model. It was
written from the specification and the interface document, not from the
RTL. Each run is one scenario, picked with ``+test=NAME``, and ends with
``BENCH PASS`` or ``BENCH FAIL`` and the reason.

Vectors
=======

``tests/gen_cases.py`` runs the reference model and writes the vectors to
``tests/cases/`` as ``$readmemh`` files. Each set has five files:

=====================  =====================================================
file                   content
=====================  =====================================================
``SET_shape.hex``      number of pairs and of configurations
``SET_taps.hex``       the 1,024 tap words in ``TAP`` register order
``SET_variants.hex``   each configuration as bank, beat shift and leakage
``SET_in.hex``         fourteen input beats per pair
``SET_out.hex``        fourteen expected output beats per pair and
                       configuration
=====================  =====================================================

=============  =====  ==============================================================
set            pairs  content
=============  =====  ==============================================================
``realistic``  20     Gray 16-QAM pairs over a smooth channel (bank 0) with a strong
                      beat term and enough noise that every pass moves decisions; a
                      second channel in bank 1; configurations: programmed, a new
                      leakage, bank 1, and the registers' reset values
``random``     12     uniformly random taps and received values in both banks,
                      three random configurations
``peaks``      4      the model's full-scale corner stimulus at beat shifts 5, 0
                      and 13, which clamps the squarer and saturates the slicer stage
=============  =====  ==============================================================

The generator checks that the configurations of a set give different
output on every pair, so the bench can tell which one a pair used, and that
the peaks set still reaches both clamps. Run it again whenever the model
changes::

    python3 tests/gen_cases.py

How the bench checks
====================

A source queue feeds ``in_valid``, ``in_first`` and ``in_data``, with
optional random gaps, and holds a beat until it is taken. The bench keeps
its own beat count under the framing rules of the interface document, so it
knows which pairs the block must return: a pair counts once all fourteen
beats have been taken with no reset and no new ``in_first`` in between.
Pairs must leave in that order.

Every output beat is compared with the model's beat for each configuration
the pair may have used. A configuration change opens a new epoch. A pair
may use any epoch from the one in force when its beat 0 was taken to the
newest one opened before its output started, and the epochs that pairs use
may only move forward. A write that is still inside the crossing window
therefore allows both values, and nothing else. On a mismatch the bench
prints the first differing beat with every subcarrier that differs, as
complex values and decisions.

These rules are checked on every cycle:

* while ``out_valid`` is high and ``out_ready`` low, the next cycle shows
  the same ``out_valid``, ``out_first`` and ``out_data``
* ``in_ready`` and ``out_valid`` are known once reset is over, and
  ``out_first`` is known whenever ``out_valid`` is high
* in the last cycle of a minimum-length ``rst_n`` and after it, while the
  pin is low, ``in_ready`` and ``out_valid`` are low
* from four ``clk`` cycles after ``presetn`` falls until it rises,
  ``in_ready`` is low, from power-on on
* ``apb_pready`` and ``apb_pslverr`` are known in every access cycle

The stream outputs are judged only from the last cycle of a minimum-length
``rst_n`` on, at power-on and in every later reset. Before that the reset
may not yet have reached the output register, so a beat that leaves in the
first cycles of a reset is neither taken nor compared.

Every run starts with both resets at their minimum length (7 ``clk`` and 3
``pclk`` periods) from whatever state the flops power up in and waits for
``STATUS[0]``. A run that sends pairs then selects the other bank, loads the
448 taps of one bank over APB with ``pclk`` just slower than ``clk`` (see
Clocks), and writes ``LEAK``, ``SHIFT`` and ``BANK`` and reads them back. A
configuration counts as crossed 9 ``pclk`` and 5 ``clk`` periods after its
write, the specification's crossing window.

The APB side checks the specification's figures: no wait states for the
``pclk`` registers and for accesses refused at decode (two more when the
setup edge meets the end of ``presetn``), at most ``6 + ceil(6t/T) + 14``
for ``BUSY`` and ``LATENCY``, ``STATUS[0]`` within ten ``pclk`` edges of
the later reset pin, and a ``clk``-side access that a ``rst_n`` catches
waiting ends on the second ``pclk`` edge with ``apb_pslverr``, or on the
first with its response when the ``pclk`` half had already taken the
acknowledge. A tap write answered that way must be found in the table. ``in_ready`` must stay
low for five ``pclk`` periods after a reset, because the configuration
cannot have crossed before that. Every access has a limit of 500 wait states
and every wait for the stream a limit of 20,000 cycles, and a watchdog ends
a run at 60 us of simulated time.

Short resets and cut pairs
--------------------------

The reset_short run places each ``rst_n`` pulse of 7 ``clk`` periods
(4.76 ns) a chosen time after a ``pclk`` edge and a quarter ``clk`` period
after a ``clk`` edge. Where the pin falls the bench notes whether an APB
access is waiting (in an access cycle without ``apb_pready``), and it
counts the ``pclk`` edges inside the pulse. For each tap write cut this way
it checks that

* the write was waiting and no ``pclk`` edge fell inside the pulse, so the
  case is the one intended
* the write ended with ``apb_pslverr`` by the second ``pclk`` edge after the
  pin fell, which is the block answering on the first
* ``STATUS[0]`` returned within the limit above
* the word holds either its old or its new value, since the write may or
  may not have landed

Only these fifteen words of bank 0 are written before the cuts, because no
pair of the run uses bank 0. Each cut hits a different word and nothing
else writes the bank, so the bench reads all fifteen once the cuts are
over, with ``pclk`` back at 2.04 ns.

After three more pulses of ``rst_n`` alone, of 7 to 27 ``clk`` periods at
random phases, the bench reads ``STATUS`` back to back from the first
``pclk`` cycle after the pin rises. The read decoded on ``pclk`` edge 9
after the rise must return 1, because ``STATUS[0]`` is 1 from edge 8 in the
specification's normal column and RTL simulation never resolves a
synchronizer late. A run with its own ``pclk`` period leaves this part out
and says so in its log.

After the pulses without an access the run reads ``LEAK``, ``SHIFT``,
``BANK`` and ``STATUS`` back. For the pulses with a pair waiting, the bench
queues the pair as the pin rises and checks that beat 0 is on the input in
the cycle in which ``in_ready`` first rises. No configuration changes in
the run, so the epoch rules accept only the programmed values for every
pair, and a pair that ran on the reset values fails. A pair that matches no
allowed configuration is reported with every variant it does match, so
such a pair shows as variant 3 of the realistic set.

In the output_cut run the sink drops ``out_ready`` once the chosen number
of beats of the pair to cut have left, and the reset starts three cycles
after the next beat is on the pins. ``out_ready`` stays low until the pin
has risen. The usual checks then require that the next beat to leave has
``out_first``, that the pair it starts matches the model in all fourteen
beats, and that no beat of the cut pair leaves.

Bank hold
---------

At the end of the apb_traffic run eight pairs go in one at a time, each on
the bank that the pair before it did not use, so every pair is the only one
that holds its bank. A position takes a pair only in its own take cycle,
16 cycles ahead of its inverse slot, so a pair that becomes complete between
the takes of two positions goes to the later one. The bench therefore starts
each pair in a fixed cycle of the 128-cycle period, counted from the rise of
``rst_n``:

========  ============  ================================
position  start cycle   first output beat, cycle
========  ============  ================================
0         40            110
1         78            126
2         80            14
3         84            30
========  ============  ================================

The start cycles come from a trace of the takes over every even start cycle,
which is not part of the repository. Positions 1 and 2 each take a lone
pair from a single even start cycle, because input rows can be written only
in the cycles that the ``rx`` port leaves free. From the cycle of each
pair's first output beat the bench checks that the pair ran in the intended
position, so a change in the schedule or the input timing fails the run
instead of quietly moving the pairs.

A hundred cycles after the pair is complete, when it has been taken in any
case, ``BANK`` selects the other bank. From then on the bench writes a wrong
equalizer tap (every bit of the word inverted) to the pair's bank on every
access, alternating the sidebands and moving to a new subcarrier each time,
and reads ``BUSY`` after each refused write. Equalizer taps are used because
each one scales the beat estimate of its own bin in every pass.

The pair is taken one cycle after its last beat at the earliest, and its
last decision write follows its take by 371 cycles (16 + 2 × 128 + 99 in the
specification's schedule). Until 372 cycles after the last beat the pair
has therefore not finished its third pass, whatever the order of a read and
a finish. The bench checks that

* every ``BUSY`` read that ends before that bound shows the pair's bank busy
* the tap write that is taken ends no earlier than the bound
* once ``BUSY`` has shown the bank free, or once the pair has left, the next
  write is taken
* the pair matches the model, which keeps the correct taps, so a wrong word
  that reaches the table before the pair's last tap read shows as a mismatch
* the pair used the configuration of its own bank

The word that was taken stays in the table until the pair has left, so that
any pass still to come reads it. It is then written back and read back,
before the bank is selected again. In the Verilator run the write was taken
411 to 464 cycles after the pair's last beat, after 5 or 6 refusals, and the
pair's first output beat left 388 to 440 cycles after that beat.

The check has two known gaps. The bound counts from the last beat, while
in this run the take came 12 to 64 cycles after it (by the first output
beat, which follows the take by 376 cycles), so a bank freed up to that much
too early at the end of the third pass passes the ``BUSY`` checks. A write and a
``BUSY`` read take about 40 ``clk`` cycles together, so a bank shown free
for a shorter time can fall between two accesses. Such a fault is caught
only if a wrong word lands before the pair's last equalizer read, seven
cycles before its last decision write.

Clocks
======

``+period_ns`` sets the ``clk`` period (0.680 ns by default). Loading one
tap bank takes about seven ``pclk`` periods a word, which at the specified
10 ns is 46,000 ``clk`` cycles, several times the whole budget of a run. The
runs that load taps therefore run ``pclk`` at 2.04 ns, three ``clk``
periods, which keeps ``pclk`` the slower clock and only moves the
crossing's events closer together. The idle run keeps the specified 10 ns,
and the reset_short run moves ``pclk`` to 10 ns for its resets.

Even at 2.04 ns a bank took 9.4 us, most of the simulated time of nine of
the twelve runs. While a bank loads the bench therefore runs ``pclk`` at
0.72 ns, just slower than ``clk``, and returns to the run's own period
before anything else happens. A bank then takes 6.5 us. Nothing but each
write's own ``apb_pslverr`` is judged during a load. A faster ``pclk`` would
not help. A tap write is a read and a write of the word in two free cycles
of the memory port, so about 18 ``clk`` cycles of each word are spent in
the ``clk`` half whatever ``pclk`` does. At 0.34 ns a bank took 5.6 us of
simulated time, but the workload run of the earlier bench, with
``+pclk_ns`` at 0.34 and at 0.72 ns, took the same processor time (1.52 s
against 1.55 s in the sign-off build), because every extra ``pclk`` edge
costs simulator time too.

``+pclk_ns`` overrides all of these, the load included, so the power run
(``+pclk_ns=10``) loads and runs exactly as before. The ``pclk`` phase is
random, on an odd picosecond, so its edges never meet those of ``clk``.

Runs
====

================  ==================================================================
run               scenario
================  ==================================================================
``workload``      13 realistic pairs with ``in_valid`` and ``out_ready`` always high;
                  prints ``FIGURE cycles_per_pair`` over the eight pairs after the
                  first four (two hyperperiods), ``FIGURE pass_latency_cycles``
                  read from ``LATENCY``, the number of pairs in flight and the
                  power window (``workload_from_ns``, ``workload_to_ns``)
``idle``          right after reset a tap write to bank 0, which is selected, is
                  refused and leaves the word unchanged, one to bank 1 is taken,
                  and ``BUSY`` reads 1; then
                  configuration only, then 3,000 cycles with no traffic in which
                  nothing leaves and ``in_ready`` stays high; ``BUSY`` shows the
                  selected bank and ``LATENCY`` its reset value; prints the window
                  as ``idle_from_ns`` and ``idle_to_ns``
``backpressure``  ``out_ready`` low until the input has refused beat 0 for 1,500
                  cycles, which must be after exactly eight pairs; then random and
                  full ``out_ready`` until all ten pairs have left
``starvation``    random gaps in ``in_valid`` and long gaps inside a pair, both in
                  the middle of a row and between rows
``apb_traffic``   two banks loaded; while 16 pairs run: a new leakage, a tap
                  write to the selected bank (refused, unchanged), writes to the
                  idle bank (taken), a bank switch followed by a write to the old
                  bank while its pairs still run (refused) and a ``BUSY`` read
                  that must show both banks busy, the register map's
                  error cases, and read-back; with the block empty only the
                  selected bank is busy and the old one can be written; then
                  eight lone pairs on alternating banks, two in each position
                  (one per bank), each holding its bank alone while wrong taps
                  are written to that bank (see Bank hold); every position
                  reads its channel taps ahead with the other positions empty
                  and the staged entries holding the other bank's taps
``reset_clk``     ``rst_n`` in the middle of an input pair with a tap read waiting
                  for the ``clk`` domain (ends with ``apb_pslverr``), then again in
                  the middle of an output pair with a tap read in the first
                  ``pclk`` cycle after it (refused); the rest of the cut pair is
                  dropped, and the next whole pairs leave with the programmed values
``reset_apb``     ``presetn`` in the middle of an input pair with an access open;
                  the first access after it reads ``LEAK``; pairs in flight keep
                  their values, the cut pair goes on where it stopped, a new pair
                  runs on the reset values and later ones on the values written
                  again
``reset_both``    both resets together, once in the middle of an input pair and
                  then with their start swept over every ``clk`` cycle of one tap
                  read, each followed by an access in the first cycle and a tap
                  read; the pairs after the resets use the reset values
``midpair``       noise beats before the first ``in_first``, a partial pair of
                  every length from 1 to 13 beats, each cut by the next pair's
                  beat 0, a partial pair cut by another, and noise after beat
                  13; only the whole pairs come out
``peaks``         full-scale pairs at beat shifts 5, 0 and 13, each new shift
                  written while the pair before it is still in its passes; then
                  eight pairs at full rate while the shift flips between 0 and 13
                  about every 45 cycles, so neighbouring positions run on
                  different values and each pair must use one of them throughout
``reset_short``   bank 1 loaded, ``LEAK``, ``SHIFT`` and ``BANK`` off their
                  reset values (bank 1), then ``pclk`` at 10 ns: fifteen tap
                  writes to bank 0, each cut by a minimum-length ``rst_n`` that
                  falls 0.2, 2.2 or 4.2 ns after one of the first five ``pclk``
                  edges of its wait; two such pulses with no access open; three
                  ``rst_n`` pulses of 7 to 27 ``clk`` periods at random phases,
                  each followed by ``STATUS`` reads back to back; then five
                  pulses whose end moves over the ``pclk`` period, each with a
                  whole pair waiting at the input through the reset
``output_cut``    thirteen ``rst_n`` resets, each while an output pair waits
                  with 1 to 13 of its beats gone, each followed by a whole pair
================  ==================================================================

Running the bench
=================

The bench reads its vectors from ``tests/cases/`` relative to the current
folder, so it is run from the repository's root. The sources are those of
the design description (``designs/bic_top.json``), with the memory models
from ``rtl/macros/``, the clock gate's simulation model from
``tests/models/`` and ``tb/bic_top_tb.sv``. With Verilator, for example::

    verilator --binary --timing -Wno-fatal --top-module bic_top_tb -Mdir build/bench/obj FILES
    build/bench/obj/Vbic_top_tb +test=workload

``+verbose`` prints every pair as it leaves, with the configuration it used.
The four-state simulator takes the same file list (see ``tools/``).

Tile main testbench
===================

``bic_tile_main_tb`` (``tb/bic_tile_main_tb.sv``) is the bench of the
tile's design description. It drives one ``bic_tile`` through its ports
alone, plays the strip and both networks around it, and judges ``xi_out``,
``xf_out`` and ``res_`` in every cycle against the reference model. It binds
nothing into the design, so the command counts its mutants at a release.

Tile vectors
------------

``tests/gen_tile_cases.py`` runs the reference model and writes three files
per run to ``tests/cases/tile/``: ``RUN_in.hex`` holds the tile's inputs of
each cycle, ``RUN_out.hex`` a mode and the model's values for each output
group and cycle, and ``RUN_shape.hex`` the number of cycles and the power
window. A frame puts its rows on ``rb_`` at ``t = 0`` to 15, its
configuration on ``cfg_`` at 33, the model's time samples for the tile's
time lane on ``xi_in`` at ``33 + n2``, the forward network's ``C`` on
``xf_in`` at ``64 + t`` and the received values and equalizer taps on
``eq_`` at ``87 + k2``, as the specification's schedule places them. Run the
generator again whenever the model or the package latencies change::

    python3 tests/gen_tile_cases.py

Each output group has one of three modes in each cycle:

=========  ==================================================================
mode       check
=========  ==================================================================
value      equal to the model: ``xi_out`` column ``n2`` at ``26 + n2``,
           ``xf_out`` column ``br(t)`` at ``57 + t``, ``res_`` of data row
           ``k2`` at ``91 + k2`` and of an initial-slicing row four cycles
           after its ``eq_`` cycle
hold       equal to the group's value in the cycle before
free       not judged
=========  ==================================================================

A group is free only before the first reset has acted, while the local
reset loads every register (from the third cycle of a low ``rst_n`` to the
second after it rises), and in the fill cycles ahead of its values. Those
are the four cycles before ``xi_out`` carries column 0, because the lane
twiddle lookup shares the output register's clock and runs four cycles
ahead, and the two cycles before each result on ``res_``, because the three
equalizer stages share one clock. ``xf_out`` has no fill cycles, since its
register loads only when a column leaves the reorder buffer. Every other
cycle holds. A reset discards every frame in flight, so the values of those
frames are judged up to the second cycle of the low pin, and nothing of
them may show after the reset.

A trace of the unmutated RTL over all ten runs (not part of the
repository) showed ``xi_out`` moving in each of its four fill cycles and
``res_`` in both of its, and ``xf_out`` never ahead of its first column, so
no window is wider than the RTL needs. The delay of the local reset comes
from the specification (two registers after the pin). The minimum length of
``rst_n`` at the tile's pin is 7 cycles, the shortest pulse that the strip
passes on from the block's own minimum reset.

Pins that a frame leaves undefined carry new random data in every cycle in
the reset, peaks and random runs, so a register that loads outside its
cycles takes a wrong value. The workload and idle runs hold them, as the
strip's registers do.

Tile runs
---------

============  ==================================================================
run           scenario
============  ==================================================================
``workload``  the top bench's workload run as one tile copy sees it (below);
              prints ``workload_from_ns`` and ``workload_to_ns``
``idle``      a minimum reset, then 3,000 cycles with every pin still; every
              output holds; prints ``idle_from_ns`` and ``idle_to_ns``
``reset``     lane 9: a minimum reset from the power-up state and a frame in
              the first cycle out of it, then resets cut into a frame at its
              rows (3), ``xi_out`` (30), ``xi_in`` (40), ``xf_out`` (60),
              ``xf_in`` (70), ``eq_`` (90) and ``res_`` (96) and into
              initial slicing alone, each followed by frames on a new slot
              grid from the first cycle out of reset
``peaks``     lane 5: full-scale pairs at beat shifts 5, 0 and 13, which clamp
              the squarer and saturate the slicer stage, and four frames
              whose network returns drive the mixer to 2047 and -2048 under
              leakages of 2047, -2048, 1024 and -1024; initial slicing at
              every pair of slicer thresholds and range ends
``random_a``  three lanes each, with a reset of 7 to 12 cycles between
to            them: one frame, a busy period, four random periods, two
``random_f``  idle ones, one random and one idle; random, realistic and
              strong-beat pairs with a random leakage and beat shift each;
              initial slicing in about a third of the free cycles; the six
              runs cover all sixteen lanes, so the twiddle table takes every
              angle that it can
============  ==================================================================

The workload run feeds the schedule model of the strip
(``model/schedule.py``) with the thirteen realistic pairs of the top bench's
workload run (``tests/cases/realistic_*.hex`` on its programmed
configuration) back to back, as that run does with ``in_valid`` and
``out_ready`` high. It takes each frame start and each input row from the
model, so the tile gets the passes of all thirteen pairs and their 91
initial-slicing rows in the strip's order. The power window runs from the
fifth pair's output to the thirteenth's, 768 cycles, as in the top bench.
All sixteen copies see the same frames and rows and differ only in their
lane's data. The generator builds the run for every lane and takes the one
whose pins toggle most, inputs and outputs together: lane 13, with 97,128
bit changes against 96,455 for lane 1 and 87,544 for lane 8, the quietest.

Running the tile bench
----------------------

The bench reads its vectors from ``tests/cases/tile/`` relative to the
current folder. With Verilator, from the repository's root::

    verilator --binary --timing -Wno-fatal --top-module bic_tile_main_tb -Mdir build/tile_bench/obj FILES
    build/tile_bench/obj/Vbic_tile_main_tb +test=workload

where ``FILES`` are the design's files, the clock gate's model from
``tests/models/`` and ``tb/bic_tile_main_tb.sv``. A run prints its counts of
judged cycles, ends with ``BENCH PASS``, and stops at the fifth mismatch
with ``BENCH FAIL``. A watchdog ends a run after 8,292 clock periods.

Tile bench results
------------------

In the sign-off run ``tile-bench-cc55360`` (checks design, bench, coverage,
mutants, gate simulation, power and static drop of the tile, on the current
layout) all ten runs passed in 0.33 s of simulation together, and 56 s for
the whole bench check with both benches built. Lines and branches reached
100 % with the main bench alone. Every run passed on both netlists from
three random starts and from all ones. The figures of power and drop are in
the run record of the tile bench.

Each check was seen to fail. A changed bit in one expected ``xf_out`` value
of the workload run failed it (``MISMATCH cycle 194 xf_out: ...10d0aa, model
...10d0ab``), and so did a column cycle of ``xi_out`` marked as hold. Of the
mutants of the release draw, the hold check fails on 17, 91, 103 and 109
(``xi_out`` or ``xf_out`` moving outside its cycles) and on 98 (``res_``),
and the value check on 92, 100, 101, 105 and 113.


Tile testbench
==============

``bic_tile_tb`` (``tb/bic_tile_tb.sv``) drives one ``bic_tile`` at its
ports with the strip's frame schedule, so that the tile's outputs can be
judged in every cycle and not only in the cycles that the strip reads. Each
period of 128 cycles runs inverse frames in a chosen set of the four slots,
and every pin that a frame does not define carries new random data in every
cycle: ``cfg_leak`` and ``cfg_shift``, ``xi_in``, ``xf_in``, the ``eq_``
pins, ``rb_dec``, and ``rb_tap`` during reset. ``rb_tap`` is zero on the row
positions of rows 0 and 8 to 15, as the strip drives it. Initial-slicing
rows (``seq_init_valid`` high with a random ``eq_rx``) take about one odd
cycle in four, except cycles 86 to 96 of a frame, where the frame's own rows
reach the equalizer.

The schedule starts after a reset with one frame in slot 0 whose channel
taps are all zero. Then come a period with all four slots busy, five periods
with random slots, three idle periods, one more random period and two idle
ones. The run checks that

* every column of the zero-tap frame leaves ``xi_out`` as zero, whatever
  the pins carried during the reset
* every initial-slicing row is on ``res_`` four cycles after its ``eq_``
  cycle, with ``Z`` equal to the received value and the decision that the
  slicer table gives for it
* ``xi_out`` changes only in cycles 22 to 41 of some frame, ``xf_out`` only
  in 53 to 72 and ``res_`` only in 88 to 98 of some frame or from a slicing
  row's ``eq_`` cycle to its result, which are the cycles in which the
  values are on the pins (26 + n2, 57 + t, 91 + k2 and four after the row)
  and the four before them, when the stages ahead of the output register
  fill
* every clock gate of the tile passes an edge only in the cycles in which
  its stage takes a frame's or a slicing row's values, or while the local
  reset forces it open

The gate check sees the gates through a small monitor that the bench binds
to the gate cell, because a gate's path differs between the RTL and the
mutated netlists of sign-off while the cell stays the same. A gate that is
open in cycle ``c`` lets its registers load at the end of ``c``. The cycles
below count from ``t = 0`` of a frame and come from the latencies in the
specification's schedule.

=====================================  ======================  ===================================================
gates                                  open in cycles          reason
=====================================  ======================  ===================================================
``u_gate_rb``                          0 to 15                 rows on ``rb_``
``u_gate_rebuild``                     1 to 17                 pin register, then the rebuild's two stages
``g_stage``, ``u_gate_twiddle16``      3 to 38 and 67 to 102   inverse frame from its entry at 3 to its last
                                                               column at 39, forward frame from 67 to the last
                                                               row of ``S`` at 103
``u_gate_inverse_twiddle``             20 to 40                ``xi_out`` at 26 + n2 after two multiply cycles,
                                                               with four cycles of fill
``u_gate_xi_in``                       33 to 48                ``xi_in`` at 33 + n2
``u_gate_config``                      33                      ``cfg_`` sampled at the end of 33
mixer, round, limit, squarer,          34 to 71                between the ``xi_in`` and ``xf_out`` registers
padding and the ten reorder slots
``u_gate_xf_out``                      56 to 71                ``xf_out`` at 57 + t
``u_gate_xf_in``                       64 to 79                ``xf_in`` at 64 + t
``u_gate_forward_twiddle``             61 to 81                entry at 67 + t after two multiply cycles, with
                                                               four cycles of fill
``u_gate_eq_pins``                     88 to 94, slicing row   ``eq_`` at 87 + k2 for rows 1 to 7
``u_gate_equalize``                    89 to 97, the three     three stages up to ``res_``
                                       cycles after a slicing
                                       row
=====================================  ======================  ===================================================

Two parts of the check do not come from the specification. The local
reset follows ``rst_n`` by two cycles inside the tile, so a gate may stay
open for two cycles after the pin rises. The specification places no
register between the ``xi_in`` and ``xf_out`` registers, so the gates of the
mixer, the squarer, the padding and the reorder share the whole span, and
one of them opening a few cycles early or late inside it goes unseen.

``+seed=N`` picks the slots and the slicing rows, and a watchdog ends a run
at 5 us. Each run takes well under a second. The gate check binds into the
design, which a main bench may not do, so sign-off runs this bench as an
extra bench of the tile, with ``+seed=1`` and ``+seed=2``, and its catches
do not count at a release. The top-level bench has another top and cannot
be an extra bench of the tile, so it now counts for the top alone.

Results
=======

All twelve runs pass in Verilator from zeros and in the four-state
simulator (seeds 1 to 3, which move the ``pclk`` phase), last checked on
the bench of commit 2c06726. A changed bit in one expected beat makes the
workload run fail with the differing subcarrier printed. Together the runs
took about 24 s of Verilator time on this machine, and 33 s in the top's sign-off bench check of commit 84aab72,
which passed all twelve. The tile's bench check of the same bench passed in
39 s, and the top's took 41 s while four builds shared the machine, so the
40 s budget has little room left.

The bank hold check of commit 9e7b95d replaced the random waits of the
eight lone pairs and their full reprogramming, so apb_traffic did not grow.
In the top's sign-off bench check of that commit (run with ``--only
bench``) all twelve runs passed in 29.9 s together, with apb_traffic at
4.7 s and reset_short, the longest, at 4.8 s. The same twelve runs took
25.1 s in Verilator while other builds shared the machine. In the
four-state simulator apb_traffic passed with seeds 1 to 3 and the other
eleven runs with seed 1. In the whole run ``top-40a9a80`` the twelve runs
took 37.4 s, with apb_traffic and reset_short at 6.4 s each, while the
command's other checks ran beside them.

Those times left little room, so commit 2c06726 cut the bench's
simulated time from 165 to 112 us without taking out a check. The tap
loads went from 9.4 to 6.5 us a bank (see Clocks), reset_short writes only
the fifteen bank 0 words that it cuts instead of the whole bank, and the
200-cycle quiet stretch after a drain stays only where a run ends, because
anywhere else the output checker still fails on a later pair that no input
accounts for. The workload run sends the same thirteen pairs in the same
order, and its figures stay at 96 cycles a pair and a pass latency of 99.
Its power window now starts at 7,216.8 ns instead of 10,437.3 ns, and the
power run with ``+pclk_ns=10`` gives the same window as before.

=========================  ===============  ===============
bench check (run)          before           after
=========================  ===============  ===============
bench only, load 2 to 4    29.0 s           22.3 s
bench only, load 8 to 10   29.6 s           23.4 s
simulated time             165 us           112 us
=========================  ===============  ===============

The before column is the bench of commit fa987f8 and the after column that
of commit 2c06726 (runs ``bench-top-8aa0339`` and ``bench-top-2c06726``,
load average of the machine beside each). In the whole run
``top-f971b51``, with a second whole run beside it (load average 6 to
12), the simulator's wall times of the twelve runs add up to 24.6 s,
under the aim of 25 s, against 37.4 s in ``top-40a9a80``. Loading is now about 78 of the 112 us,
and each bank needs its 448 writes, so only a change of the design's tap
port would make it much shorter. The draws of the new bench (run
``mutants-top-2c06726``) caught 30 of 30 and 14 of 20, the same mutants as
before, and line and branch coverage stayed at 98.1 % and 94.7 %. The
top's gate simulation with the new bench passed all 24 items, on both
netlists from three random starts and from all ones (run
``gatesim-top-2c06726``).

In reset_short an uncut tap write to bank 0 takes 80 to 90 ns at 10 ns
``pclk``, and of the fifteen cut writes 6 to 8 reached the table in
Verilator and 7 in the four-state simulator. ``in_ready`` rises 80 to
92 ``clk`` cycles (54 to 63 ns) after the pin rises, so the bundle has
landed by then.

Bad inputs
----------

Each check that the reset, bank and framing cases added was run once on a
bad input, either a scratch copy of the RTL with one fault or a scratch
copy of the bench that expects the wrong thing. None of them is in the
repository.

==================================  =============  ===============================================
check                               run            bad input and outcome
==================================  =============  ===============================================
cut tap write ends with             reset_short    ``clk_rst_in_pclk_n`` taken from ``rst_n``
``apb_pslverr`` on the next                        sampled on ``pclk``, without the asynchronous
``pclk`` edge                                      clear: the first cut write ended 38.95 ns after
                                                   the pin fell, by our reading refused for the
                                                   ``clk`` half's reset ``BANK``
the write was waiting, no           reset_short    bench cutting four edges later: failed six
``pclk`` edge in the pulse                         edges after the setup edge; bench with the
                                                   pulse 6 ns later: failed on the first cut and
                                                   on the first pulse without an access
the word is old or new              reset_short    bench that allows only the old word: failed on
                                                   the first write that had landed, and again with
                                                   the read after all cuts (commit 2c06726) on
                                                   word 0x016, which read 0x40691F
pairs after a short ``rst_n`` use   reset_short    ``received`` kept through ``rst_n`` alone and no
the programmed values                              bundle sent after it, with the five-period
                                                   ``in_ready`` rule and the cut writes taken out
                                                   of the bench: the first pair ran on the
                                                   reset values (variant 3)
``BUSY`` reads 3 right after the    apb_traffic    busy without the latched pairs: read 2; busy
switch                                             without the selection: read 1
tap write to bank 0 refused         idle           busy without the selection: the write was taken
right after reset
``BUSY`` reads 1 right after reset  idle           bench expecting 2: failed
``STATUS`` reads 1 on ``pclk``      reset_short    the reset crossing of commit 26f280f, which
edge 9 after ``rst_n`` alone                       releases the ``pclk`` half one edge late:
                                                   the read decoded on edge 9 returned 0
partial pairs of every length       midpair        ``in_first`` ignored while a pair is open:
                                                   output pair 1 differed (the earlier lengths
                                                   fail on it too)
output pair cut at every beat       output_cut     ``rows_read`` without reset: after the cut at
                                                   12 beats no pair left; reset_clk passes on it
``BUSY`` shows a lone pair's bank   apb_traffic    ``holds_bank[3]`` inverted at each new pass of
busy until its third pass can                      position 3 (the survivor): bank 0 read free
have ended                                         177 cycles after lone pair 3 went in; the same
                                                   for position 0: bank 1 free 230 cycles after
                                                   lone pair 0; for position 1: bank 0 free 179
                                                   cycles after lone pair 1
the taken write ends after that     apb_traffic    the position 3 fault, with the ``BUSY`` check
bound                                              taken out of the bench: the write was taken 213
                                                   cycles after lone pair 3 went in
a lone pair matches the model       apb_traffic    the position 3 fault, with both checks above
while a wrong tap sits in its                      taken out: lone pair 3 differed in subcarrier
bank                                               44 of sideband ``r`` (Z -306-3j, expected
                                                   -296+157j), the word written wrong
the next write is taken once        apb_traffic    bench that counts the pair as gone from the
``BUSY`` showed the bank free or                   start: failed on the first refused write
the pair left
each lone pair ran in its           apb_traffic    bench starting the position 2 pairs two cycles
position                                           later: lone pair 2 left in cycle 30 of the
                                                   period, which is position 3's
==================================  =============  ===============================================

The position 1 fault and the three scratch copies of the bench for the
second, fourth and fifth of these rows ran on a draft of the bank hold check
that also wrote channel taps and put the word back as soon as it was taken.
The checks in these rows were the same in the draft. With that draft and
both ``BUSY`` checks taken out, the position 3 fault passed, because the
word was put back before the pair read it again, which is why the word now
stays until the pair has left.

A single fault that keeps ``received`` through ``rst_n`` alone raises
``cfg_ready`` before the bundle has landed. The five-period ``in_ready``
rule fails on it in reset_short and reset_clk. With that rule taken out,
reset_short passes on it, and every pair uses the programmed values. The
pair enters 8 cycles after the pin rises. By our reading of the sequencer (not
traced) it is complete just after the takes at phases 15 and 31 of the
period, which restarts with the reset, so the next take is at phase 111,
about 117 cycles after the pin, and the bundle has landed 25 to 37 cycles
before that. The check on the pair's values therefore sees such a fault
only where the bundle is that much later, and the ``in_ready`` rule is the
one that guards it.

The RTL's own assertions leave out the power-up state that a clock event at
time zero samples. Before that change, the top's gate simulation in sign-off
(run ``top-e875acd``) failed all 60 runs from random starts at time 0, in
``a_equalizer_free`` of a tile that the top simulates as RTL, and passed all
20 runs from all ones. The tap stage's ``a_index_held`` checks the premise of
the two-cycle tap read select, and the tap unit bench
(``tests/unit/tap``) sees it fail when the index moves in the CAPTURE cycle.

Both runs of the tile testbench pass in Verilator, and seeds 1 to 3 pass in
the four-state simulator from unknown flops. Each of its checks fails on a
mutant of the tile (sign-off numbers of the draws below). The gate check
fails on the eleven former survivors that it now catches (next section), on
17, 98 and 103, and, with one gate's name changed in a scratch copy, on the
gate that it then cannot place. With the gate check taken out of a scratch copy
of the bench, the hold check fails on ``xi_out`` with
``inverse_twiddle_enable`` held high at one phase (17), on ``xf_out`` with
one term of ``xf_out_enable`` always on (103) and on ``res_`` with one term
of ``data_rows`` inverted (98). The zero-tap check fails with ``valid_seen``
inverted in ``rebuild_enable`` (113), which drops the rebuild's load of row
0 and lets the taps of the reset through, and the slicing check with one bit
of the slicer's ``Z`` stuck (9) and with ``init_seen`` stuck at 0 (100).

Whole sign-off runs of commit e875acd (``tile-e875acd`` and ``top-e875acd``):

===========================  ==================================  ===================================
check                        ``bic_tile``                        ``bic_top``
===========================  ==================================  ===================================
bench                        pass, with the tile testbench       pass
gate simulation              pass, both netlists, three random   fail from random starts (time-zero
                             starts and all ones                 assertion, since changed), all
                                                                 ones pass
line and branch coverage     100 % and 100 %, 22 arms of the     pass
                             twiddle table excluded
mutants, all modules         26 of 30                            pass
mutants, control logic       10 of 20, 5 more proved equivalent  pass
===========================  ==================================  ===================================

The bars are 26 of 30 and 14 of 20, so only the tile's control draw stayed
short of its bar. With the tile testbench's slicing rows and gate check,
run ``mutants-tile`` (bench, coverage and mutants only, commit 475355d and
the new bench, same draw) catches 29 of 30 in the tile's all-modules draw
and 18 of 20 in its control draw, 5 more proved equivalent, and its bench
and coverage pass. Its one failing item is the open-items row of the
control draw, which no longer has anything failing under it.

The twiddle table's angle is ``n2 * k1`` for column and lane 0 to 15, and
its low six bits never take 19, 23, 29, 31, 38, 43, 47, 51, 58, 59 or 61.

Surviving mutants
-----------------

The survivors in the last table of this section are those of the sign-off
draws with the top-level bench and, for the tile, the tile testbench as
well. None of them changes a
pin of ``bic_top`` in any cycle that the interface defines. Each tile
survivor opens a stage's clock gate in cycles where it would otherwise stay
closed. It costs clock power, which the idle power check measures, and not
function.

At the command's release bars a design's mutants count by its main bench
alone, and until commit 1bbc880 the tile's main bench was the top-level
one. The release run
``tile-release-23ab2d9`` caught 25 of 30 of the tile's all-modules draw and
6 of 20 of its control draw, under the bars of 26 and 14. All 19 survivors
lie in the tile's control and open a stage's clock gate outside its cycles,
or reset or invert a flag that only feeds such an enable. Their effect
reaches the tile's pins only in cycles that the strip does not read, so no
check at the pins of ``bic_top`` can see them.

We tried a checker that the top-level bench bound to every tile copy, with
the gate windows and output holds of the tile testbench judged from each
copy's pins and gate cells (commit e0ed6a5). In a mutants-only run with a
copy of the tile's configuration that had no extra bench, on the release
draw, it caught 16 of the 19 and brought the draws to 29 of 30 and 18 of
20, and it failed on nine of the survivors written by hand into a scratch
copy of the RTL. The command's design check then refused the bench
(``bench/inside``: the bench reaches inside the design at both ``bind``
lines), because a main bench may only drive and watch the top's pins. We
took the checker out again (commit fa987f8), and the gate checks stay in
the tile testbench, which counts outside a release.

The tile now has a main bench of its own (see Tile main testbench), which
judges every output in every cycle at the tile's pins. A run of bench,
coverage and mutants on a scratch copy of the tile's configuration without
the extra bench (run ``mutants-tile-main-cc55360``, same draw) caught 26 of
30 of the all-modules draw and 10 of 20 of the control draw, 5 more proved
equivalent. The all-modules draw meets its release bar of 26. The control
draw stays short of its bar of 14. With the gate-window bench as well, run
``tile-bench-cc55360`` caught 29 of 30 and 18 of 20, as before.

The fourteen survivors of the main bench alone are listed below. For each
of them we compared a trace of the tile's outputs in every cycle of the ten
runs with that of the unmutated RTL, from the same start (scratch bench,
not part of the repository). Ten showed no difference in any cycle. The
other four differed only in cycles where the bench is free, and in the
value that an output holds after a reset, which the specification leaves
open. The reasons are our reading of the RTL against those traces and are
not proofs. A difference in a cycle that the specification defines needs a
frame off the 16-cycle slot grid while another is still in flight, which
the schedule never sends, so no test at the tile's pins can see them. They
cost clock power only, which the idle power check measures.

=======================================  ==========================================================
survivor (main bench alone)              why no check at the tile's pins sees it
=======================================  ==========================================================
``xi_in_enable`` (96, 97),               the pin register also loads in cycles next to its
``xf_in_enable`` (90),                   frames' cycles; the stage after it takes each value in
``eq_pin_enable`` (95)                   the cycle after the frame's own load, so the extra value
                                         is never used; 95 shows on ``res_`` only in the fill
                                         cycles of initial slicing
``twiddle16_enable`` (23, 99)            the W16 register loads the rank for the sample that
                                         the second stage puts out next, so an extra load takes
                                         the value that the stage uses; the traces differ only
                                         under reset, in the fill of the first frame after it,
                                         and in the value ``xi_out`` holds after a reset
``config_enable`` (32)                   the extra load lands on the edge at which the mixer takes
                                         the frame's last sample, or takes the value it holds; the
                                         traces differ only in the ``xf_out`` value loaded under
                                         reset and held after it
``limit_enable`` (102)                   the limit loads from the configuration register, which
                                         changes only at the next frame's configuration cycle,
                                         ahead of that frame's own limit load
``squarer_enable`` (30, 104),            loads inside the span between the ``xi_in`` and
``padding_enable`` (94, 108, 114)        ``xf_out`` registers; the reorder buffer writes only the
                                         frame's own samples
reset value of ``valid_seen`` (15)       the rebuild loads once more in the first cycle out of
                                         reset; the serial pipeline takes its output only from
                                         ``t = 3`` of a frame, after the frame's own rows
=======================================  ==========================================================

Before the gate check, fourteen tile mutants survived. Each was simulated
against the unmutated RTL under the strip's schedule with random data, in
112 runs of 12,800 cycles, with and without resets in the middle of frames
and initial-slicing rows. No run showed a difference at a tile pin in a
cycle where the specification places a value. The differences that did show
were during and right after a reset, in the fill cycles ahead of a frame's
first value and in the cycle before a slicing row's result. A difference in
a defined cycle needs frames that start off the 16-cycle slot grid, which
the strip never sends. The gate check now catches eleven of the fourteen:
``xi_in_enable`` (96 and 97), ``xf_in_enable`` (90), ``twiddle16_enable``
(23 and 99), ``padding_enable`` (94 and 114), ``eq_pin_enable`` (95),
``config_enable`` (32), ``limit_enable`` (102) and the reset value of
``valid_seen`` (15). The cycles in the table come from a trace of the gates
around one isolated frame. Neither that trace nor the comparison is part of
the repository.

=====================================  ============================================================
survivor                               why no check sees it
=====================================  ============================================================
tile: ``squarer_enable`` with one      the squarer's gate opens from 36 (or from 34) of an isolated
phase bit stuck (30) or one term       frame instead of from 37, inside the span between the
on for a whole slot (104)              ``xi_in`` and ``xf_out`` registers that the gate check
                                       allows; the extra loads take the mixer's stale output, and
                                       the frame's own samples replace it before the padding
                                       takes them
tile: ``padding_enable`` with one      the padding's gate also opens in 62 to 65, inside the same
term on for a whole slot (108)         span; the delay line moves on after the frame's last sample
                                       has gone to the reorder
top: input row address loaded in       ``row_address`` is read only in the row write cycle, by the
every cycle (102)                      ``rx`` port and by the initial-slicing pipeline, whose copy
                                       is used only with ``init_write``; in that cycle both
                                       versions hold the value loaded on the odd beat's edge
top: acknowledge synchronizer          a reset of either domain clears the request and
without reset (104)                    ``clk_up_seen``, which holds back every new request for at
                                       least two ``pclk`` edges, so a stale acknowledge can only
                                       change ``apb_prdata`` of an access that ends with
                                       ``apb_pslverr``, which the interface leaves without meaning
top: tile 9 ``config_enable`` held     the strip loads ``tile_leak`` and ``tile_shift`` only in
high (100), tile 7 ``config_enable``   the cycle before the configuration load of a busy position,
with one phase inverted (106)          which every tile copy makes, and holds them otherwise, so an
                                       extra load takes the value already held; 106 adds loads
                                       only at the configuration phase of other slots
top: tile 12 ``phase`` reset to 8      ``seq_inv_first`` aligns the phase, and before it the slot
(101)                                  history shifts in only zeros; only the slot parity can
                                       differ, and the reorder writes and reads with it alike
top: tile 13 ``valid_delayed`` held    the rebuild's two registers load in every cycle instead of
high (108)                             in each row and the cycle after; they have no feedback, and
                                       the serial stages take their output only in cycles in which
                                       the unmutated rebuild has loaded the same rows
=====================================  ============================================================

The top's survivors are those of the draws ``mutants-top-5120d48`` (the
bench before its time was cut) and ``mutants-top-2c06726`` (the bench of
commit 2c06726), which drew the same mutants. The numbers are those of that
draw's ``mutants.csv``. The reasons come from reading the RTL against the
runs in which each mutant survived. Only the one for 102 covers every input
sequence, and none of them was checked with a proof tool. The top's draws
run only its own bench, which has no gate check. Three kinds that an
earlier draw left (an adder bit of a forward network's twiddle compressor,
position bit 1 of the sequencer's ``ahead_slot`` and one term of tile 10's
``mixer_enable``) are drawn again (12, 96 and 99) and now proved equivalent
by the command.

The control draw therefore stays at exactly its bar of 14 of 20. Each of
the six survivors changes only registers whose extra or missing loads are
overwritten or ignored before any pin of ``bic_top`` reads them, so we
found no test at the top's pins that could catch one, and a redraw after an
RTL change can fall below the bar for the same reason.

The memory clock gates (commit fde78df) changed the text that the top's
draws come from, and the draws of the same RTL in a function run ahead of
the whole run
``top-936ac3f`` caught 29 of 30 and 14 of 20 control mutants, each at or
over its bar. The six control survivors are the kinds that the table lists
(the input row address, the acknowledge synchronizer, ``config_enable`` of
tiles 9 and 7, the reset value of tile 12's ``phase`` and tile 13's
``valid_seen``). The whole run ``top-72c45d2``, on the same RTL, drew the
same mutants with the same verdicts
(``build/signoff/bic_top/mutants/mutants.csv`` of that run). The whole runs
``tile-0be3791`` and ``top-a75aa78``, on the same RTL with the twelve runs
of the bench, caught 29 of 30 and 18 of 20 (tile) and 29 of 30 and 14 of 20
(top), and passed their bench, coverage and gate simulation checks.

The one survivor of the top's all-modules draw in these runs (survivor 7 of
``top-a75aa78``) inverts ``holds_bank[3]`` of the sequencer whenever
position 3 starts its next pass. A pair in position 3 then drops its hold
on the bank during its second pass and takes it up again for its third. The
bench of those runs wrote the old bank only right after a switch, while
pairs in other positions still held it, so ``BUSY`` never showed the bank
free. The bank hold check of apb_traffic now catches it (see Bad inputs),
as it does the same fault in positions 0 and 1. Those faults were applied
by hand to scratch copies of the RTL. The whole run ``top-40a9a80``, with the
new bench, drew the same mutants and caught survivor 7 in apb_traffic, so
its all-modules draw caught 30 of 30. Its control draw kept the six
survivors above (14 of 20).

A sweep of ``rst_n`` over every ``clk`` cycle of one tap read (34 offsets,
run once with the acknowledge mutant) shows the acknowledge case. The design
and the mutant both end every read that is still open with ``apb_pslverr``
on the next ``pclk`` edge, and in three offsets the mutant's
``apb_prdata`` carries the tap. The sweep is not part of the bench, because
it checks nothing that the interface specifies beyond what the reset runs
already check.

==============================  ========
figure                          value
==============================  ========
``cycles_per_pair``             96
``pass_latency_cycles``         99
``pairs_in_flight``             8
``pairs_buffered``              8
==============================  ========
