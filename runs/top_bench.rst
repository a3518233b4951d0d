Top-level bench time and control survivors
==========================================

Runs ``mutants-top-5120d48`` and ``mutants-top-2c06726`` (design, bench,
coverage and mutants of ``bic_top`` on 4 threads) and the bench-only runs
``bench-top-8aa0339`` and ``bench-top-2c06726`` (design and bench on 4
threads). The before side is the bench of commit fa987f8, the after side
that of commit 2c06726. The RTL is the same in all of them.

Bench time
----------

The twelve runs took 29.9 s alone and 37.4 s in the whole run
``top-40a9a80``, against a budget of 40 s. Most of it went into loading the
tap banks. A tap write takes about 30 ``clk`` cycles at a ``pclk`` of
2.04 ns, so a bank of 448 words took 9.4 us, and the runs loaded 13 banks
between them (apb_traffic and reset_short two each). Of the 165 us that
the runs simulated, about 122 us were loads.

The bench now loads each bank with ``pclk`` at 0.72 ns, just slower than
``clk``, and goes back to the run's own period afterwards. A bank takes
6.5 us. A still faster ``pclk`` saved simulated time but no processor
time, because every word spends about 18 cycles in the ``clk`` half (the
read and the write of the word each wait for a free port cycle):

=============================  ====================  ===============
``+pclk_ns``                   ``workload_from_ns``  processor time
=============================  ====================  ===============
2.04                           10,437.3              1.99 s
1.02                           8,435.4               1.73 s
0.72                           7,129.8               1.55 s
0.34                           6,172.4               1.52 s
=============================  ====================  ===============

These are workload runs of the earlier bench in its sign-off build, with
the whole run at the given ``pclk``, three times each (the middle value).

reset_short loaded bank 0 only to know the old value of the fifteen words
that its resets cut. It now writes just those words and reads all fifteen
once the cuts are over, at 2.04 ns instead of after each cut at 10 ns,
since every cut hits a different word and no pair uses bank 0. The 200-cycle
quiet stretch after a drain stays only at the end of a run. Elsewhere the
output checker still fails on any later pair that no input accounts for.

From the bench-only runs, both taken a few minutes apart with a load
average of 2 to 4 on the machine:

::

    before  PASS  bench        16 of 16 items passed, 118 s
            clock/pclk pass period_ns is 10; the runs applied 2.04, 10.0 ns
            rtl_simulation_s 28.953
    after   PASS  bench        16 of 16 items passed, 123 s
            clock/pclk pass period_ns is 10; the runs applied 0.72, 10.0 ns
            rtl_simulation_s 22.281

================  ====================  ====================
run               before (us, s)        after (us, s)
================  ====================  ====================
workload          11, 2.00              8, 1.60
idle              3, 0.49               3, 0.48
backpressure      12, 2.00              8, 1.63
starvation        11, 1.89              8, 1.46
apb_traffic       26, 4.55              18, 3.54
reset_clk         11, 1.98              8, 1.59
reset_apb         11, 1.96              8, 1.59
reset_both        13, 2.29              10, 1.92
midpair           11, 2.07              8, 1.69
peaks             12, 2.08              8, 1.69
reset_short       28, 4.69              13, 2.52
output_cut        16, 2.97              12, 2.59
all twelve        165, 29.0             112, 22.3
================  ====================  ====================

With other jobs on the machine (load average 8 to 10) the twelve runs took
29.6 s before and 23.4 s after, the after run on the uncommitted bench that
became commit 2c06726 with only its comments changed. Inside the mutants
run (load about 7) they took 21.8 s. Every figure that the power runs and
the README use is unchanged: 96 cycles a pair, a pass latency of 99, 8
pairs in flight and 8 buffered, and the idle window at 760.6 to 2,800.6 ns.
The workload window now runs from 7,216.8 to 7,739.1 ns instead of
10,437.3 to 10,959.6 ns, with the same thirteen pairs in the same order. The power run
(``+pclk_ns=10``) loads at 10 ns as before and gives the same window,
34,199.2 to 34,721.5 ns.

The bar of 25 s under a whole run's load was not measured at first. From the
factor that ``top-40a9a80`` showed (37.4 s for 29.9 s) we expected about
28 s. The whole run ``top-f971b51`` then measured it: the simulator's wall
times of the twelve runs add up to 24.6 s (the longest, apb_traffic, 3.9 s),
with a second whole run on the machine (load average 6 to 12), so the aim
is met with 0.4 s to spare. The loads still take
about 78 of the 112 us, and each run that sends pairs must write a whole
bank.

Control survivors
-----------------

Both mutants runs drew the same 53 mutants and gave each the same verdict:

::

    mutants all      pass  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    mutants control  pass  70 % (at least 70), 14 of 20 caught (2 others proved equivalent)
    coverage lines    pass  98.103 % (at least 90), 1138 of 1160 covered
    coverage branches pass  94.712 % (at least 90), 394 of 416 covered

The six control survivors are 100 (tile 9 ``config_enable`` stuck at 1),
101 (tile 12 ``phase`` reset to 8), 102 (the input's row address loaded in
every cycle), 104 (the acknowledge synchronizer's output without reset),
106 (tile 7 ``config_enable`` with one phase term inverted) and 108 (tile
13 ``valid_delayed`` held high). For each, the verification document
(Surviving mutants) gives the reason that no check at the pins of
``bic_top`` sees it. The reasons come from reading the RTL. None of them was
checked by a proof or a trace comparison in this work, so the control draw
stays at exactly its bar.

Other checks
------------

All twelve runs passed in the four-state simulator with seeds 1, 2 and 3
on the bench of commit 2c06726. The read-back check of reset_short failed
as it should on a scratch copy of the bench that accepts only the old word
(word 0x016 read 0x40691F).

The gate simulation of the top (run ``gatesim-top-2c06726``, 4 threads)
ran the new bench on the synthesized netlist and on the final layout's
netlist in the build folder, which come from the same RTL:

::

    PASS  gatesim      24 of 24 items passed, 489 s
          synth/test=workload passes from seed1, seed2, seed3, ones
          final/test=output_cut passes from seed1, seed2, seed3, ones

Not run at first: a whole sign-off run of the top with the new bench, which
``top-f971b51`` later made (above), and the bench check of the tile, whose
main bench is no longer the top-level one.
