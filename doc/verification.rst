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

The stream outputs are judged only from the last cycle of a minimum-length
``rst_n`` on, at power-on and in every later reset: before that the reset
may not yet have reached the output register, so a beat that leaves in the
first cycles of a reset is neither taken nor compared.
* ``apb_pready`` and ``apb_pslverr`` are known in every access cycle

Every run starts with both resets at their minimum length (7 ``clk`` and 3
``pclk`` periods) from whatever state the flops power up in and waits for
``STATUS[0]``. A run that sends pairs then selects the other bank, loads the
448 taps of one bank over APB, and writes ``LEAK``, ``SHIFT`` and ``BANK``
and reads them back. A configuration counts as crossed 9 ``pclk`` and 5
``clk`` periods after its write, the specification's crossing window.

The APB side checks the specification's figures: no wait states for the
``pclk`` registers and for accesses refused at decode (two more when the
setup edge meets the end of ``presetn``), at most ``6 + ceil(6t/T) + 14``
for ``BUSY`` and ``LATENCY``, ``STATUS[0]`` within ten ``pclk`` edges of the
later reset pin, and a ``clk``-side access that a ``rst_n`` catches waiting
ends on the next ``pclk`` edge with ``apb_pslverr``. ``in_ready`` must stay
low for five ``pclk`` periods after a reset, because the configuration
cannot have crossed before that. Every access has a limit of 500 wait states
and every wait for the stream a limit of 20,000 cycles, and a watchdog ends
a run at 60 us of simulated time.

Clocks
======

``+period_ns`` sets the ``clk`` period (0.680 ns by default). Loading one
tap bank takes about seven ``pclk`` periods a word, which at the specified
10 ns is 46,000 ``clk`` cycles, several times the whole budget of a run. The
runs that load taps therefore run ``pclk`` at 2.04 ns, three ``clk``
periods, which keeps ``pclk`` the slower clock and only moves the
crossing's events closer together. The idle run keeps the specified 10 ns,
and ``+pclk_ns`` overrides both. The ``pclk`` phase is random, on an odd
picosecond, so its edges never meet those of ``clk``.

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
``idle``          configuration only, then 3,000 cycles with no traffic in which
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
                  bank while its pairs still run (refused), the register map's
                  error cases, and read-back; with the block empty only the
                  selected bank is busy and the old one can be written; then
                  eight lone pairs on alternating banks, each after a random
                  wait, so every position reads its channel taps ahead with the
                  other positions empty and the staged entries holding the
                  other bank's taps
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
``midpair``       noise beats before the first ``in_first``, partial pairs of 1, 7,
                  13 and 2 beats, and noise after beat 13; only the whole pairs
                  come out
``peaks``         full-scale pairs at beat shifts 5, 0 and 13, each new shift
                  written while the pair before it is still in its passes; then
                  eight pairs at full rate while the shift flips between 0 and 13
                  about every 45 cycles, so neighbouring positions run on
                  different values and each pair must use one of them throughout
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

Tile testbench
==============

``bic_tile_tb`` (``tb/bic_tile_tb.sv``) drives one ``bic_tile`` at its
ports with the strip's frame schedule, so that the tile's outputs can be
judged in every cycle and not only in the cycles that the strip reads. Each
period of 128 cycles runs inverse frames in a chosen set of the four slots,
and every pin that a frame does not define carries new random data in every
cycle: ``cfg_leak`` and ``cfg_shift``, ``xi_in``, ``xf_in``, the ``eq_``
pins, ``rb_dec``, and ``rb_tap`` during reset. ``rb_tap`` is zero on the row
positions of rows 0 and 8 to 15, as the strip drives it.

The schedule starts after a reset with one frame in slot 0 whose channel
taps are all zero. Then come a period with all four slots busy, five periods
with random slots, three idle periods, one more random period and two idle
ones. The run checks that

* every column of the zero-tap frame leaves ``xi_out`` as zero, whatever
  the pins carried during the reset
* ``xi_out`` changes only in cycles 22 to 41 of some frame, ``xf_out`` only
  in 53 to 72 and ``res_`` only in 88 to 98, which are the cycles in which a
  frame's values are on the pins (26 + n2, 57 + t and 91 + k2) and the four
  before them, when the stages ahead of the output register fill. With no
  frame in the tile every stage gate is closed, so nothing moves.

``+seed=N`` picks the slots, and a watchdog ends a run at 5 us. Each run takes
well under a second. The tile testbench is not in the tile's design
description, whose bench is the top-level one; sign-off runs it as an extra
bench of the tile, with ``+seed=1`` and ``+seed=2``.

Results
=======

All ten runs pass in Verilator from zeros and in the four-state simulator.
A changed bit in one expected beat makes the workload run fail with the
differing subcarrier printed. Together the runs take about 15 s of
Verilator time on this machine.

The RTL's own assertions leave out the power-up state that a clock event at
time zero samples. Before that change, the top's gate simulation in sign-off
(run ``top-e875acd``) failed all 60 runs from random starts at time 0, in
``a_equalizer_free`` of a tile that the top simulates as RTL, and passed all
20 runs from all ones. The tap stage's ``a_index_held`` checks the premise of
the two-cycle tap read select, and the tap unit bench
(``tests/unit/tap``) sees it fail when the index moves in the CAPTURE cycle.

Both runs of the tile testbench pass in Verilator, and seeds 1 to 3 pass in
the four-state simulator from unknown flops. Each of its checks fails on a
mutant of the tile control: the hold check on ``xi_out`` with
``inverse_twiddle_enable`` held high at one phase (sign-off mutant 17), on
``xf_out`` with one term of ``xf_out_enable`` always on (103) and on ``res_``
with one term of ``data_rows`` inverted (98), and the zero-tap check with
``valid_seen`` inverted in ``rebuild_enable`` (113), which drops the
rebuild's load of row 0 and lets the taps of the reset through.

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

The bars are 26 of 30 and 14 of 20, so only the tile's control draw stays
short of its bar.

The twiddle table's angle is ``n2 * k1`` for column and lane 0 to 15, and
its low six bits never take 19, 23, 29, 31, 38, 43, 47, 51, 58, 59 or 61.

Surviving mutants
-----------------

The survivors below are those of the sign-off draws with the top-level
bench and, for the tile, the tile testbench as well. None of them changes a
pin of ``bic_top`` in any cycle that the interface defines. Each tile
survivor makes a stage register load in cycles where it would otherwise
hold, or drops a load that nothing reads. The tile testbench sees such a
load only where it moves an output register, so the ones that stay change
an internal register whose next stage loads only in its own frame's cycles.
They cost clock power, which the idle power check measures, and not
function. The reasons in the table come from reading the RTL against the
runs in which each mutant survived; none of them is a proof. The bench cannot see a clock gate, because it stands outside the
design and the mutated netlist keeps no internal names.

=====================================  ============================================================
survivor                               why no port shows it
=====================================  ============================================================
tile: ``twiddle16_enable``,            an extra load at one phase of every slot, or in every
``xi_in_enable``, ``xf_in_enable``,    cycle of a frame's slot; the stage behind the register
``squarer_enable``,                    loads only in its frame's cycles, when the register holds
``padding_enable``,                    the same sample as in the design
``eq_pin_enable``
tile: ``config_enable``,               an extra load in a slot without a frame; the next frame
``limit_enable``                       loads its own value before it uses the register
tile: reset value of ``valid_seen``    the rebuild stage loads twice more after the reset, and
                                       the first row of the first frame overwrites it
top: one adder bit of a forward        not analysed; the all-modules draw meets its bar without
network's twiddle compressor           it
top: read-ahead condition,             the staged channel reads belong to position 0 only, so
position bit 1 of ``ahead_slot``       that bit is always 0 where it is used
top: input row address loaded in       the address is used only at the end of the row write
every cycle                            cycle, when it holds the value loaded for that row
top: acknowledge synchronizer          only ``apb_prdata`` of an access that ends with
without reset                          ``apb_pslverr`` differs, which the interface leaves
                                       without meaning
top: tile 9 ``config_enable`` held     the strip changes ``cfg_leak`` and ``cfg_shift`` only in
high, tile 7 ``config_enable``         cycle 33 of a busy position and holds them for 16 cycles,
with one phase inverted                so an extra load takes the value already held
top: tile 12 ``phase`` reset to 8      ``seq_inv_first`` aligns the phase; only the slot parity
                                       can differ, and the reorder writes and reads with it alike
top: tile 13 ``valid_delayed`` held    the rebuild stage loads in every cycle; the serial
high, tile 10 ``mixer_enable`` with    pipeline takes it only in the frame's rows, and the
one term dropped                       dropped term is one that adds nothing at its phase
=====================================  ============================================================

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
