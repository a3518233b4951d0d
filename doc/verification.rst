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

Results
=======

All ten runs pass in Verilator from zeros and in the four-state simulator.
From random power-up states they pass too, with several seeds, but only
with the RTL's own assertions compiled out, because some of those fire in
the first cycles, before the reset has reached them. A changed bit in
one expected beat makes the workload run fail with the differing subcarrier
printed. Together the runs take about 15 s of Verilator time on this
machine.

Sign-off, all ten runs:

===========================  ==================================  ===================================
check                        ``bic_tile``                        ``bic_top``
===========================  ==================================  ===================================
bench                        pass                                pass
gate simulation              pass, both netlists, three random   not run
                             starts and all ones
line and branch coverage     branches 88.5 %: 22 arms of the     pass
                             twiddle table that no lane and
                             column reach
mutants, all modules         25 of 30                            29 of 30
mutants, control logic       6 of 20                             12 of 20
===========================  ==================================  ===================================

The twiddle table's angle is ``n2 * k1`` for column and lane 0 to 15, and
its low six bits never take 19, 23, 29, 31, 38, 43, 47, 51, 58, 59 or 61.

The tile's control survivors are stage clock enables held high or inverted
in one slot, and the reset value of ``valid_seen``. Watching tile 0's
output ports in all ten runs with each of them in turn, ten change no
port in any cycle after power-on, and the others change ports only in
cycles with no valid sample or inside a reset, which the strip does not
use. No test found so far makes them visible at the block's pins.

Of the top's control survivors, the row address at the input is loaded in
every cycle but used only in the cycle after a second beat, when its value
is the same; the acknowledge flop without reset changes only
``apb_prdata`` of an access that ends with ``apb_pslverr``, where the
interface gives it no meaning. The lone pairs of the ``apb_traffic`` run,
added for the read-ahead condition, did not catch it.

==============================  ========
figure                          value
==============================  ========
``cycles_per_pair``             96
``pass_latency_cycles``         99
``pairs_in_flight``             8
``pairs_buffered``              8
==============================  ========
