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
* ``in_ready`` is low while ``presetn`` is held
* ``apb_pready`` and ``apb_pslverr`` are known in every access cycle

Every run starts with both resets at their minimum length from whatever
state the flops power up in, waits for ``STATUS[0]``, selects the other
bank, loads the 448 taps of one bank over APB and then writes ``LEAK``,
``SHIFT`` and ``BANK`` and reads them back. Every APB access has a limit of
500 wait states and every wait for the stream a limit in cycles, and a
watchdog ends the run at 400 us of simulated time.

Runs
====

================  ==================================================================
run               scenario
================  ==================================================================
``workload``      20 realistic pairs with ``in_valid`` and ``out_ready`` always high;
                  prints ``FIGURE cycles_per_pair`` over the twelve pairs after the
                  first four, ``FIGURE pass_latency_cycles`` read from
                  ``LATENCY``, the number of pairs in flight and the power window
                  (``workload_from_ns``, ``workload_to_ns``)
``idle``          3,000 cycles with no traffic after the set-up, in which
                  ``out_valid`` stays low and ``in_ready`` high, then one pair;
                  prints the window as ``idle_from_ns`` and ``idle_to_ns``
``backpressure``  ``out_ready`` low until the input has refused beat 0 for 1,500
                  cycles, which must be after exactly eight pairs; then random and
                  full ``out_ready`` until all twelve pairs have left
``starvation``    random gaps in ``in_valid`` and long gaps inside a pair, both in
                  the middle of a row and between rows
``apb_traffic``   tap writes to the selected bank (refused, unchanged), to the
                  idle bank (taken while pairs run), the error cases of the
                  register map, a new leakage, a bank switch with a write to the
                  old bank while its pairs still run (refused), and read-back
``reset_clk``     two ``rst_n`` pulses of minimum length at random points of the
                  traffic, one with a tap read waiting for the ``clk`` domain (must
                  end with ``apb_pslverr``) and one with a tap read in the first
                  ``pclk`` cycle after it (refused while ``STATUS[0]`` is 0); the
                  next whole pair must use the programmed values
``reset_apb``     ``presetn`` of minimum length in mid-traffic with an access
                  open; the first access after it reads ``LEAK``; the registers
                  read their reset values, a pair runs on them, and the
                  programmed values are written again
``reset_both``    both resets together at minimum length, once in mid-traffic and
                  then with the reset's start swept over every ``clk`` cycle of one
                  tap read, each followed by an access in the first cycle and a tap
                  read; the pairs after the resets use the reset values
``midpair``       noise beats before the first ``in_first``, partial pairs of 1, 7,
                  13 and 2 beats, and noise after beat 13; only the whole pairs
                  come out
``peaks``         full-scale pairs at beat shifts 5, 0 and 13
================  ==================================================================

Running the bench
=================

The bench reads its vectors from ``tests/cases/`` relative to the current
folder, so it is run from the repository's root. With Verilator, and the
clock gate's simulation model from ``tests/models/``::

    verilator --binary --timing -Wno-fatal --top-module bic_top_tb -Mdir build/bench/obj \
        rtl/macros/*.sv rtl/*.sv tests/models/ICGx1_ASAP7_75t_R.sv tb/bic_top_tb.sv
    build/bench/obj/Vbic_top_tb +test=workload

``+period_ns=`` sets the ``clk`` period (0.680 ns by default). ``pclk``
runs at 10 ns with a random phase. The four-state simulator runs the same
file list (see ``tools/``).
