===============================
Onaga-SSBI interface of bic_top
===============================

From the outside the canceller is a stream block with one input and one
output, both valid/ready on ``clk``, and an APB slave on ``pclk`` for its
configuration. A symbol pair goes in as fourteen beats and comes back as
fourteen beats, cleaned and sliced, in the order the pairs arrived. This
document holds the normative port table, beat formats, handshake rules and
register map of ``bic_top``. The specification describes what happens
inside.

Ports
=====

The domain column gives the clock that a port is sampled or driven on.
Resets are asynchronous at the pin. The stream outputs (``in_ready``,
``out_valid``, ``out_first`` and ``out_data``) come straight from registers
and depend on no input in the same cycle.

=================  =====  ===  ======  =====  ==========================================
port               width  dir  domain  edge   content
=================  =====  ===  ======  =====  ==========================================
``clk``            1      in   n/a     south  datapath clock, at most 1.47 GHz (0.680 ns)
``pclk``           1      in   n/a     south  APB clock, at most 100 MHz, asynchronous
                                              to and slower than ``clk``
``rst_n``          1      in   async   south  datapath reset, active low
``presetn``        1      in   async   south  APB reset, active low
``scan_en``        1      in   n/a     south  scan shift enable
``scan_in``        9      in   both    south  scan chain inputs, ``[7:0]`` on ``clk``,
                                              ``[8]`` on ``pclk``
``scan_out``       9      out  both    south  scan chain outputs, numbered as ``scan_in``
``in_valid``       1      in   clk     west   input beat valid
``in_ready``       1      out  clk     west   input beat accepted
``in_first``       1      in   clk     west   beat 0 of a pair
``in_data``        384    in   clk     west   eight subcarriers of each sideband
``out_valid``      1      out  clk     east   output beat valid
``out_ready``      1      in   clk     east   output beat accepted
``out_first``      1      out  clk     east   beat 0 of a pair
``out_data``       448    out  clk     east   cleaned subcarriers and decisions
``apb_psel``       1      in   pclk    south  APB select
``apb_penable``    1      in   pclk    south  APB enable
``apb_pwrite``     1      in   pclk    south  APB write
``apb_paddr``      13     in   pclk    south  APB byte address
``apb_pwdata``     32     in   pclk    south  APB write data
``apb_prdata``     32     out  pclk    south  APB read data
``apb_pready``     1      out  pclk    south  APB ready
``apb_pslverr``    1      out  pclk    south  APB error
=================  =====  ===  ======  =====  ==========================================

``scan_en`` is static in functional mode and is only raised for scan shift,
with both clocks at 100 MHz and both resets held high. The port timing
budgets are given in the integration notes.

Beat formats
============

A pair is fourteen beats. Beat ``b`` (0 to 13) carries subcarriers ``8b`` to
``8b+7`` of both sidebands, so two consecutive beats make one row of sixteen
bins. A complex value takes 24 bits with the real part in bits 11:0 and the
imaginary part in bits 23:12, each in two's complement.

Input beat
----------

==========================  ==========================================
bits of ``in_data``         content
==========================  ==========================================
``24i+23 : 24i``            sideband ``l``, subcarrier ``8b+i`` (``Y``)
``192+24i+23 : 192+24i``    sideband ``r``, subcarrier ``8b+i`` (``Y``)
==========================  ==========================================

Output beat
-----------

==========================  ================================================
bits of ``out_data``        content
==========================  ================================================
``24i+23 : 24i``            sideband ``l``, subcarrier ``8b+i``, cleaned ``Z``
``192+24i+23 : 192+24i``    sideband ``r``, subcarrier ``8b+i``, cleaned ``Z``
``384+4i+3 : 384+4i``       sideband ``l``, subcarrier ``8b+i``, decision
``416+4i+3 : 416+4i``       sideband ``r``, subcarrier ``8b+i``, decision
==========================  ================================================

A decision nibble holds the in-phase level in bits 1:0 and the quadrature
level in bits 3:2, each Gray coded as ``00`` for -3, ``01`` for -1, ``11``
for +1 and ``10`` for +3. The slicer thresholds are in the specification's
section on decision coding.

Example
-------

Subcarrier 5 of sideband ``r`` travels in beat 0 with ``i = 5``. Its input
value sits in ``in_data[335:312]``, real part in bits 323:312 and imaginary
part in bits 335:324. A received value of -768 + 256j is therefore the
24-bit word ``0x100D00`` at bit 312, which sets bits 320, 322, 323 and 332
of the beat and no others.

The same subcarrier comes back in beat 0 of the output pair, with ``Z`` in
``out_data[335:312]`` and its decision in ``out_data[439:436]``. A cleaned
value of 300 - 700j slices to +1 in phase (``11``) and -3 in quadrature
(``00``), so the nibble is ``4'b0011`` and bits 436 and 437 are set.

Inside the block the same subcarrier is bin 21, lane 5 and row 1, so it is
handled by tile 5.

Input stream
============

A beat is transferred on a rising edge of ``clk`` where ``in_valid`` and
``in_ready`` are both high. ``in_valid`` may rise at any time and, once
high, must stay high with ``in_data`` and ``in_first`` unchanged until the
beat is transferred. ``in_ready`` does not depend on ``in_valid``,
``in_first`` or ``in_data`` in the same cycle. Gaps between the beats of a
pair are allowed.

``in_ready`` is low in each of these cases:

* ``rst_n`` is asserted, from the third ``clk`` edge after it falls (the
  fourth when it falls right at an edge), or the ``clk`` domain has not yet
  left reset (the strip and all tiles leave reset in the same cycle). A beat
  taken on an earlier edge is discarded with its pair.
* ``presetn`` is asserted, from the fourth ``clk`` edge after it falls (the
  fifth when it falls right at an edge). A beat taken on an earlier edge is
  kept and processed.
* after a reset of either domain, until the APB registers have been sent
  again and received in the ``clk`` domain (``STATUS[0]`` reads 1 from then
  on). After an ``rst_n`` pulse shorter than one ``pclk`` period, a bundle
  sent just before the pin fell can be received after it, so ``in_ready``
  can rise before ``STATUS[0]`` reads 1.
* the input holds no pair buffer and none is free
* the ``rx`` memories' port is taken in that cycle, so a completed row
  cannot be written

The last case can drop ``in_ready`` for a single cycle even at low load, so
a sender must not take a low ``in_ready`` as a sign of full buffers. Across a sustained workload
the block takes one pair every 96 cycles on average.

Framing
-------

``in_first`` marks beat 0 of a pair. The input keeps its own beat count and
follows these rules:

1. After a reset of the ``clk`` domain the input waits for ``in_first``.
   Beats accepted without it are dropped.
2. A beat accepted with ``in_first`` always starts a new pair as its beat 0.
   If a pair was partly received, that partial pair is discarded, never
   processed or returned, and its pair buffer is used for the new pair.
3. Beats 1 to 13 follow without ``in_first``.
4. After beat 13 the input waits for ``in_first`` again, as in rule 1.

A dropped beat completes its handshake like any other beat.

Output stream
=============

A beat is transferred on a rising edge of ``clk`` where ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready``
is low, ``out_valid``, ``out_first`` and ``out_data`` hold their values, so
no beat is lost or changed by back-pressure. ``out_first`` is high on
beat 0 of every pair and low on the other thirteen. ``out_valid`` may be low
between beats of a pair.

Pairs leave in the order in which their beat 0 was accepted. A discarded
partial pair produces no output.

A beat with ``out_first`` always starts a new pair, so a receiver discards
whatever it holds of an unfinished pair when one arrives. The output goes
on for a few ``clk`` edges after ``rst_n`` falls (section Resets gives the
count), so a pair that is leaving may end short. The next beat that leaves
after those edges carries ``out_first`` and starts a whole pair.

Buffering
=========

The block holds eight pair buffers. A buffer is taken by an input pair on
its beat 0 and freed when the last output beat of that pair has been
transferred. Four pairs are processed at a time, and the other buffers hold
pairs that are being received, waiting for a pass position or waiting to
leave.

When all eight buffers are taken, ``in_ready`` stays low until one is
freed. With ``out_ready`` held low, finished pairs wait in their buffers,
waiting pairs still start and run their passes, and input stops once the
buffers are full. Nothing is dropped, and the stream resumes in order when
``out_ready`` rises.

APB
===

The slave follows the AMBA APB protocol with ``PREADY`` and ``PSLVERR`` and
no ``PSTRB`` or ``PPROT``. A transfer has a setup cycle (``apb_psel`` high,
``apb_penable`` low) and one or more access cycles (``apb_penable`` high)
that end when ``apb_pready`` is high. ``apb_pslverr`` and ``apb_prdata``
are valid in that last cycle, and ``apb_prdata`` has no meaning when
``apb_pslverr`` is high. Only one transfer is open at a time.

Registers in the ``pclk`` domain answer in the first access cycle. Those in
the ``clk`` domain answer after a handshake across the domains, and a tap
access also waits for a free cycle on its memory's port. The bound on the
wait states is given in the specification, section APB crossing.

Register map
------------

``apb_paddr`` is a byte address whose bits 1:0 are ignored. Data is 32 bits
wide, and unused bits read as zero and are ignored on write.

==========  ===========  ======  ====  =====  ======================================
address     name         domain  acc   reset  content
==========  ===========  ======  ====  =====  ======================================
``0x000``   ``LEAK``     pclk    RW    0      ``[11:0]`` leakage ``a``, two's
                                              complement, 10 fraction bits
``0x004``   ``SHIFT``    pclk    RW    8      ``[3:0]`` beat shift, 0 to 13
``0x008``   ``BANK``     pclk    RW    0      ``[0]`` tap bank for new pairs
``0x00C``   ``STATUS``   pclk    RO    0      ``[0]`` datapath ready: the ``clk``
                                              domain is out of reset and has
                                              received the configuration
``0x010``   ``BUSY``     clk     RO    n/a    ``[0]`` bank 0 busy, ``[1]`` bank 1
                                              busy
``0x014``   ``LATENCY``  clk     RO    0      ``[7:0]`` pass latency of the last
                                              completed pass, in ``clk`` cycles
``0x1000``  ``TAP``      clk     RW    none   tap table, 1,024 words, below
==========  ===========  ======  ====  =====  ======================================

``BUSY`` has no reset value that software can read, because it cannot be
read until ``STATUS[0]`` is 1, and from then on the selected bank always
shows busy. The tap table is held in SRAM and is not cleared by either
reset.

Tap word ``i`` is at ``0x1000 + 4*i``. Index bit ``i[9]`` is the sideband
(0 ``l``, 1 ``r``), ``i[8]`` the bank, ``i[7]`` the kind (0 channel tap
``H``, 1 equalizer tap ``G``) and ``i[6:0]`` the subcarrier. Data bits 23:0
hold the complex tap in the format of the beats. For example, the equalizer
tap of subcarrier 5 in bank 1 of sideband ``r`` has ``i = 0x385`` and sits
at ``0x1E14``. A tap write changes only its own word.

Errors
------

``apb_pslverr`` is asserted, and the access has no effect, for:

* an unmapped address
* a write to ``STATUS``, ``BUSY`` or ``LATENCY``
* a write of 14 or 15 to ``SHIFT`` (the register keeps its value)
* a tap word with subcarrier 112 to 127
* any access to ``BUSY``, ``LATENCY`` or ``TAP`` while ``STATUS[0]`` is 0
* a tap write to a busy bank

A bank is busy while it is selected (the ``clk``-domain copy of ``BANK``)
or latched by any pair that has not finished its third pass. Busy is
decided in the ``clk`` domain when the write arrives there. Tap reads are
allowed in either bank at any time.

Configuration of pairs
======================

A pair latches the ``clk``-domain copies of ``LEAK``, ``SHIFT`` and ``BANK``
when it starts its first pass and uses them for all three passes. A write
on APB therefore changes only pairs that start after the new value has
crossed into the ``clk`` domain. A pair that starts within the crossing
window of a write (given in the specification, section APB crossing) may
use either the old or the new value. Each register is taken on its own, so
a pair that starts between two writes may see the new value of the first
and the old value of the second.

APB writes take effect in the ``clk`` domain in the order in which they
complete on the bus. A tap write that follows a ``BANK`` write is therefore
checked against the new selection.

To change the taps without stopping traffic, software writes the new taps
into the bank that is not selected, writes ``BANK`` to select it, and may
rewrite the old bank once ``BUSY`` shows it free. A bank that is not
selected and shows free stays free until ``BANK`` selects it again, because
only new pairs latch a bank and they latch the selected one.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one address
or resource. Where it says that the order is free, either outcome is
correct and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - Tap write to the selected bank, or to a bank that a pair in flight has latched
     - ``apb_pslverr``, the table is unchanged and every pair keeps reading its own taps
   * - Tap write to the other bank while pairs run
     - The write waits for a free port cycle and lands. No pair in flight reads that bank.
   * - Tap read of either bank at any time
     - The read waits for a free port cycle and returns the stored word. The datapath never waits.
   * - ``BANK`` write while pairs are in flight
     - Every pair keeps the bank it latched and new pairs take the new bank. A pair that starts in the crossing window may take either.
   * - ``LEAK`` or ``SHIFT`` write while pairs run
     - Every pair uses the values latched at the start of its first pass. A pair that starts in the crossing window may use either value.
   * - ``BUSY`` read while a pair starts or finishes
     - Order is free. The read returns the state of one ``clk`` cycle.
   * - ``LATENCY`` read while a pass completes
     - Order is free. The read returns the old or the new value, never a mix of both.
   * - Access to ``BUSY``, ``LATENCY`` or ``TAP`` while ``STATUS[0]`` is 0, including during a ``clk``-domain reset
     - ``apb_pslverr`` in the first access cycle. The access never hangs.
   * - Such an access already waiting for the ``clk`` domain when ``rst_n`` is asserted
     - It ends with ``apb_pslverr``, unless the ``pclk`` half has already taken the ``clk`` domain's acknowledge, when it completes with its response on the next ``pclk`` edge. A tap write ended with ``apb_pslverr`` may or may not have reached the table.
   * - Access to ``LEAK``, ``SHIFT``, ``BANK`` or ``STATUS`` during a ``clk``-domain reset
     - Completes normally. The values are sent to the ``clk`` domain after it leaves reset.
   * - ``in_first`` on a beat in the middle of a pair
     - The partial pair is discarded and the beat is beat 0 of a new pair in the same buffer.
   * - Beat without ``in_first`` after beat 13, or before the first ``in_first`` after a ``clk``-domain reset
     - Dropped.
   * - Input beat 0 with all eight pair buffers taken
     - ``in_ready`` is low until a pair has left.
   * - Completed input row while the ``rx`` port is taken
     - ``in_ready`` is low for those cycles. No beat is lost.
   * - ``out_ready`` low with finished pairs waiting
     - The output beat holds and later pairs wait in their buffers. Nothing is lost or reordered.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Either may be asserted alone at any time, including in the middle of a
pair or of an APB transfer. At the ports this means:

* ``rst_n`` discards every pair in the block. For five ``clk`` edges after
  ``rst_n`` falls (six when it falls right at an edge) the output goes on as
  before, so a pair may start or end short there. ``out_valid`` is then low
  until a new pair is ready to leave, and ``in_ready`` is low from the edge
  given under Input stream until the configuration has been received
  again. The input then waits for ``in_first``.
* While ``presetn`` is asserted, ``in_ready`` is low from the edge given
  under Input stream, and the APB port takes no transfer except a transfer
  whose ``apb_pready`` is already high when ``presetn`` falls, which
  completes on the next ``pclk`` edge with that response. A write to
  ``LEAK``, ``SHIFT`` or ``BANK`` answered this way is then cleared by the
  reset. A tap access that the ``clk`` domain took before the reset reached
  it runs to its end, so such a tap write can reach the table although its
  transfer ends with ``apb_pslverr``. Pairs already in the block finish and leave with the values they
  latched, and a partly received pair continues where it stopped.
* After ``presetn`` the registers hold their reset values and are sent to
  the ``clk`` domain, so new pairs use those values.

The minimum length of each reset, the first cycle in which each port takes
a transfer again, and the order of events at release are given in the
specification, section Reset behaviour.
