==========================================
Onaga-SSBI beat-interference canceller
==========================================

The block cancels signal-signal beat interference in a twin-SSB
direct-detection OFDM receiver. It takes the equalized spectra of both
sidebands for one symbol pair, runs three cancellation passes and returns
the cleaned subcarriers with their Gray 16-QAM decisions. It is built as two
levels: ``bic_tile``, one lane of sixteen, hardened once and placed sixteen
times, and ``bic_top``, the center strip with the cross-lane networks, the
pass sequencer, ten SRAMs and the APB registers. Everything runs on ``clk`` at
up to 1.47 GHz (0.680 ns) except the APB registers on ``pclk``, which runs at
up to 100 MHz and slower than ``clk``. Figures given in ns, such as the
crossing window and the time to ``STATUS[0]`` after a reset, hold at those
two rates. At slower clocks they follow from the periods as derived where
they are given.

This document is the reference for the RTL, the reference model
(``model/``) and the testbench. Where they disagree, this document wins and
the others are fixed.

Data layout
===========

A pass works on 256-point transforms. Subcarrier ``s`` (0 to 111) of either
sideband sits in bin ``k = 16 + s``, so the data fills bins 16 to 127. Every
other bin is zero on the way in and ignored on the way out.

Each transform is split as 16 x 16 with bin ``k = k1 + 16*k2`` and time
sample ``n = 16*n1 + n2``.

=====================  ===============  =========================================
index                  meaning          where it lives
=====================  ===============  =========================================
``k1 = k mod 16``      frequency lane   tile ``k1``
``k2 = k div 16``      row              cycle within a frame; data rows are 1 to 7
``n1 = n div 16``      time lane        tile ``br(n1)``
``n2 = n mod 16``      column           cycle within a frame
=====================  ===============  =========================================

``br(x)`` reverses the four bits of ``x``. Tile ``j`` therefore holds bins
``j, 16+j, ..., 240+j`` and the time samples ``16*br(j) + n2``.

One row (16 bins of one ``k2``) is exactly two input beats of eight
subcarriers. Beat ``b`` (0 to 13) of a pair carries subcarriers ``8b`` to
``8b+7``, which are row ``k2 = b div 2 + 1``, lanes ``8*(b mod 2)`` to
``8*(b mod 2) + 7``.

Overview of a pass
==================

A symbol pair arrives at the west end of the strip as fourteen beats. The
input assembly joins each two beats into a row of sixteen bins and writes
the row to the pair's buffer in ``rx``, the west lanes (0 to 3 and 8 to 11)
to ``rx_w_s`` and the east lanes to ``rx_e_s``. In the next cycle the same
row goes to the tiles' subtract stage with the beat estimate held at zero,
and the slicer's decisions are written to ``dec_s`` as the pair's pass-0
decisions. Once all seven rows are in, the pair waits for a free position,
latches its leakage, beat shift and tap bank, and runs three passes.

A pass is one inverse frame and, 64 cycles later, one forward frame, each
16 cycles long. Every tile works on its own lane of both sidebands in lock
step. In the inverse frame the strip presents one row position a cycle on
``rb_``, in bit-reversed row order, with the decisions and channel taps of
the seven data rows and zero taps on the other nine. The tile rebuilds the spectrum, runs its serial 16-point
transform down the rows, applies the inverse twiddle and sends one column a
cycle to the strip on ``xi_out``. The inverse network combines the sixteen
lanes of each column and returns time samples on ``xi_in``. The tile mixes
and squares the two sidebands' samples, reorders them into bit-reversed
column order and sends them on ``xf_out``. The forward network returns
them on ``xf_in`` as frequency lanes, and the tile applies the forward
twiddle and runs the serial transform again, which gives the beat estimate
``S`` one row a cycle in natural order. Meanwhile the strip reads each
row's received value and equalizer tap and sends them on ``eq_``. The tile
subtracts, slices and returns the new decision and ``Z`` on ``res_``.

Decisions go back to ``dec_s`` after every pass, and after the third pass
``Z`` overwrites the received row in ``rx``. The output stage at the east
end then reads the pair back row by row and sends it as fourteen beats.
The sections on the schedule and the SRAM port table give the exact cycles.

Example: one bin through a pass
-------------------------------

Subcarrier 5 of sideband ``r`` is bin 21, which is lane ``k1 = 5`` and row
``k2 = 1``. Its path through the block is:

=====================  ===================================================
step                   what happens to bin 21
=====================  ===================================================
input                  arrives in beat 0 of the pair, ``in_data[335:312]``
row write              row 1 is complete after beat 1 and is written to
                       ``rx_e_r``, since lane 5 is an east lane
pass 0                 tile 5 slices ``Y`` and the decision goes to
                       ``dec_r``
inverse frame          the strip reads row 1 at row position ``br(1) = 8``,
                       and tile 5 gets ``H`` and the decision on
                       ``rb_tap_r`` and ``rb_dec_r`` in cycle 8 of the frame
serial inverse         tile 5 combines bin 21 with bins 37 to 117 of its
                       lane (the other rows are zero) into the sixteen
                       columns ``A[5][n2]``
inverse network        column ``n2`` of every lane meets in the strip, and
                       tile ``j`` receives time lane ``br(j)``, so tile 5
                       holds samples 160 to 175
mixer and squarer      bin 21 now contributes to all 256 time samples, and
                       each tile mixes and squares the sixteen it holds
forward network        lane 5 of each column returns to tile 5
serial forward         ``S`` of bin 21 leaves the pipeline as row 1
subtract and slice     tile 5 forms ``Z = sat12(Y - G*S)`` with ``Y`` from
                       ``rx_e_r`` and ``G`` from ``tap_e_r``, and the new
                       decision is written to ``dec_r``
output                 after pass 3 ``Z`` replaces ``Y`` in ``rx_e_r`` and
                       leaves in beat 0, ``out_data[335:312]``, with its
                       decision in ``out_data[439:436]``
=====================  ===================================================

Number formats
==============

Every sample, tap and intermediate value is a 12-bit two's complement
integer unless stated. A complex value packs into 24 bits with the real part
in bits 11:0 and the imaginary part in bits 23:12. Twiddles and the
equalizer tap ``G`` carry 10 fraction bits (1.0 is 1024). The leakage
coefficient ``a`` is a real 12-bit value with 10 fraction bits.

Rounding is round half up everywhere, written here as

``rnd(v, s) = (v + 2**(s-1)) >> s`` for ``s >= 1``, with an arithmetic
(floor) shift.

``sat12(v)`` clamps ``v`` to -2048 .. 2047. Saturation happens only in the
mixer (``sat12`` of the mixed sample, clamp of the squarer) and in the slicer
stage (``sat12`` of ``Z``). Elsewhere the scaling keeps every value inside 12
bits, as the ranges below show; the RTL keeps 12 bits and the model asserts
the range.

Arithmetic of one pass
======================

The two sidebands ``l`` and ``r`` are processed identically and in lock
step. Per sideband ``s`` and data bin ``k``, the stored values are the
received spectrum ``Y``, the channel tap ``H``, the equalizer tap ``G`` and the
current decision ``D``.

Decision coding
---------------

A decision is four bits: bits 1:0 code the in-phase level and bits 3:2 the
quadrature level, each in Gray code.

=========  =====  =============================
bits       level  slicer range of ``z`` (12 bit)
=========  =====  =============================
``2'b00``  -3     ``z < -512``
``2'b01``  -1     ``-512 <= z < 0``
``2'b11``  +1     ``0 <= z < 512``
``2'b10``  +3     ``z >= 512``
=========  =====  =============================

The nominal constellation points of ``Y`` are at -768, -256, 256 and 768.

Rebuild
-------

``X = H * d`` with ``d = dI + j*dQ`` the decision levels:

* ``X.re = rnd(H.re*dI - H.im*dQ, 3)``
* ``X.im = rnd(H.re*dQ + H.im*dI, 3)``

Since ``|H| <= 2048*sqrt(2)`` and ``|d| <= 3*sqrt(2)``, ``|X| <= 1536``. Bins
outside 16 to 127 have ``X = 0`` (the strip sends ``H = 0`` there).

Radix-2 stage, trivial rotation and twiddle multiply
----------------------------------------------------

* A radix-2 butterfly on ``a`` and ``b`` gives ``rnd(a + b, 1)`` and
  ``rnd(a - b, 1)``, separately for the real and imaginary parts.
* Multiplication by ``-j`` (forward) or ``+j`` (inverse) is exact:
  ``-j*(x + jy) = y - jx``.
* A twiddle multiply by ``w = wr + j*wi`` (12 bits, 10 fraction bits) gives
  ``re = rnd(x.re*wr - x.im*wi, 10)`` and ``im = rnd(x.re*wi + x.im*wr, 10)``:
  one rounding after the complex sum. A twiddle of 1 (``1024 + 0j``) leaves
  the value unchanged and may be skipped.
* Twiddle ``W_N^m`` (forward) is ``exp(-2*pi*j*m/N)``; the inverse
  transforms use its conjugate. Each stored component is
  ``floor(1024*c + 0.5)`` of the exact cosine or sine ``c``.

16-point transforms
-------------------

Both 16-point transforms are radix-2^2 with four radix-2 stages, trivial
rotations after the first and third stage, and one rank of general twiddles
``W16`` between the second and third stage. With the 1/2 in every stage each
16-point transform scales by 1/16, and a 256-point transform by 1/256.
``sgn`` is -1 for forward and +1 for inverse frames; ``W16^m`` below means
``exp(sgn*2*pi*j*m/16)``, and ``J`` means ``-j`` (forward) or ``+j`` (inverse).

**DIT16** (serial transform in the tile, both directions; forward network).
Input ``x[n]``, output ``X[k]``. With ``n = 4m + r`` and
``k = kb + 4*ka``:

1. For each ``r`` and ``m0`` in 0..1: butterfly of ``x[4*m0 + r]`` and
   ``x[4*m0 + r + 8]`` gives ``u[r][m0][0]`` (sum) and ``u[r][m0][1]``
   (difference).
2. ``u[r][1][1] = J*u[r][1][1]``.
3. For each ``r`` and ``k0`` in 0..1: butterfly of ``u[r][0][k0]`` and
   ``u[r][1][k0]`` gives ``P[r][k0]`` (sum) and ``P[r][k0 + 2]`` (difference).
4. ``Q[r][kb] = P[r][kb] * W16^(r*kb)``, a twiddle multiply.
5. For each ``kb`` and ``r0`` in 0..1: butterfly of ``Q[r0][kb]`` and
   ``Q[r0 + 2][kb]`` gives ``v[kb][r0][0]`` and ``v[kb][r0][1]``.
6. ``v[kb][1][1] = J*v[kb][1][1]``.
7. For each ``kb`` and ``k0`` in 0..1: butterfly of ``v[kb][0][k0]`` and
   ``v[kb][1][k0]`` gives ``X[kb + 4*k0]`` (sum) and ``X[kb + 4*k0 + 8]``
   (difference).

In the tile the input arrives one sample a cycle in bit-reversed order
(cycle ``t`` carries ``x[br(t)]``) and the output leaves in natural order, so
the four stages use delay lines of 1, 2, 4 and 8 samples.

**DIF16** (inverse network). Input ``x[n]``, output ``X[k]``. With
``n = s + 4t`` and ``k = v + 4u``:

1. For each ``s`` and ``t0`` in 0..1: butterfly of ``x[s + 4*t0]`` and
   ``x[s + 4*t0 + 8]`` gives ``u[s][t0][0]`` and ``u[s][t0][1]``.
2. ``u[s][1][1] = J*u[s][1][1]``.
3. For each ``s`` and ``v0`` in 0..1: butterfly of ``u[s][0][v0]`` and
   ``u[s][1][v0]`` gives ``P[s][v0]`` and ``P[s][v0 + 2]``.
4. ``Q[s][v] = P[s][v] * W16^(s*v)``.
5. For each ``v`` and ``s0`` in 0..1: butterfly of ``Q[s0][v]`` and
   ``Q[s0 + 2][v]`` gives ``y[v][s0][0]`` and ``y[v][s0][1]``.
6. ``y[v][1][1] = J*y[v][1][1]``.
7. For each ``v`` and ``u0`` in 0..1: butterfly of ``y[v][0][u0]`` and
   ``y[v][1][u0]`` gives ``X[v + 4*u0]`` and ``X[v + 4*u0 + 8]``.

Inverse half of a pass
----------------------

1. Tile ``k1`` computes ``A[k1][n2] = DIT16_inv(X[k1 + 16*k2] over k2)``.
2. Inverse twiddle: ``B[k1][n2] = A[k1][n2] * conj(W256^(n2*k1))``.
3. Inverse network, per column ``n2``: ``e[16*n1 + n2] = DIF16_inv(B[k1][n2]
   over k1)`` evaluated at output ``n1``. Output ``n1`` goes to tile
   ``br(n1)``.

Mixer and squarer
-----------------

For each time sample, with ``eL`` and ``eR`` the two sidebands' samples:

* ``mL = sat12(eL + a*eR)``, ``mR = sat12(eR + a*eL)``, where ``a*e`` is
  ``rnd(a*e.re, 10)`` and ``rnd(a*e.im, 10)``; ``sat12`` applies to each part.
* ``p = m.re**2 + m.im**2`` (up to 2**23).
* ``q = min(2047, rnd(p, sh))`` for beat shift ``sh`` of 1 to 13, and
  ``min(2047, p)`` for ``sh = 0``.

``q`` is real and in 0 to 2047.

Forward half of a pass
----------------------

1. Forward network, per column ``n2``: ``C[k1][n2] = DIT16_fwd(q[16*n1 + n2]
   over n1)``. The input from tile ``j`` is ``n1 = br(j)``; output ``k1`` goes
   to tile ``k1``. The imaginary input parts are zero.
2. Forward twiddle: ``F[k1][n2] = C[k1][n2] * W256^(n2*k1)``.
3. Tile ``k1`` computes ``S[k1 + 16*k2] = DIT16_fwd(F[k1][n2] over n2)``.

Equalize, subtract and slice
----------------------------

For each data bin: ``Z = sat12(Y - G*S)``, where ``G*S`` is a twiddle-style
multiply (``rnd(..., 10)`` after the complex sum). The new decision is the
slice of ``Z``. After the third pass ``Z`` is the cleaned value.

Pass 0
------

The initial decisions are the slice of ``sat12(Y - 0) = Y``. They are formed
by the tiles' slicer (the beat estimate held at zero) as the input rows
arrive.

Configuration per pair
----------------------

``a``, ``sh`` and the tap bank are latched when a pair starts its first pass
and hold for all three passes of that pair.

Ports of ``bic_tile``
=====================

All tile ports are synchronous to ``clk``. ``rst_n`` is the synchronous,
already synchronized, active-low reset from the strip's reset pipeline.
Inside the tile it passes two more registers before it resets the stages and
opens their clock gates, so the stages enter and leave reset two cycles after
the pin. These two count among the four pipeline stages that the minimum
length of ``rst_n`` allows for.
``_l`` and ``_r`` name the two sidebands. Complex ports are 24 bits packed as
above.

=====================  =====  ===  ===========================================
port                   width  dir  content
=====================  =====  ===  ===========================================
``clk``                1      in   clock
``rst_n``              1      in   synchronous reset, active low
``scan_en``            1      in   scan shift enable
``scan_in``            4      in   scan chain inputs
``scan_out``           4      out  scan chain outputs
``cfg_lane``           4      in   lane index ``k1`` of this tile (static)
``cfg_leak``           12     in   leakage ``a`` of the frame at the mixer
``cfg_shift``          4      in   beat shift ``sh`` of the frame at the mixer
``seq_inv_valid``      1      in   a row of an inverse frame is on ``rb_``
``seq_inv_first``      1      in   that row is the frame's first (position 0)
``seq_init_valid``     1      in   ``eq_rx`` carries a row for initial slicing
``rb_dec_l/_r``        4      in   decision of this lane's bin in the row
``rb_tap_l/_r``        24     in   channel tap ``H`` (zero for rows 0, 8-15)
``xi_out_l/_r``        24     out  ``B[k1][n2]`` to the inverse network
``xi_in_l/_r``         24     in   time sample ``e`` from the inverse network
``xf_out_l/_r``        12     out  squarer output ``q`` to the forward network
``xf_in_l/_r``         24     in   ``C[k1][n2]`` from the forward network
``eq_rx_l/_r``         24     in   received value ``Y`` of the row
``eq_tap_l/_r``        24     in   equalizer tap ``G`` of the row
``res_dec_l/_r``       4      out  new decision
``res_z_l/_r``         24     out  ``Z``
=====================  =====  ===  ===========================================

The tile is a fixed-latency pipeline. Its latencies are constants of the
package ``bic_pkg`` and are listed with the schedule.

Schedule
========

The strip runs a fixed schedule with a period of 128 cycles, divided into
eight slots of 16 cycles. Four positions share the tiles. Slot ``p`` (0 to
3) carries the inverse frame of position ``p``, and slot ``4 + p`` its
forward frame, ``FRAME_DISTANCE`` (64) cycles later. A position runs one
pass per period, so a pair takes three periods (384 cycles, the
hyperperiod) and four positions give one pair per 96 cycles at full load.

Times below are in cycles relative to ``t = 0`` of a position's inverse
frame, which is cycle ``16p`` of the period. The tile's latencies come from
``bic_pkg``:

=================  =====  ==============================================
constant           value  meaning
=================  =====  ==============================================
``TILE_XI_LAT``    26     ``xi_out`` carries column ``n2`` at ``26 + n2``
``NET_LAT``        7      network input register to the tiles' ``_in`` pins
``TILE_CFG_LAT``   33     ``cfg_leak`` and ``cfg_shift`` sampled at the end
                          of this cycle
``TILE_XF_LAT``    57     ``xf_out`` carries the frame's column ``br(t)``
                          at ``57 + t``
``TILE_EQ_LAT``    87     ``eq_`` row ``k2`` on the pins at ``87 + k2``
``TILE_RES_LAT``   4      ``res_`` follows its ``eq_`` cycle by 4
=================  =====  ==============================================

Inside the tile the rebuild takes 3 cycles from the ``rb_`` pins (the pin
register and two stages), and the serial transform 21. A frame's first
column therefore leaves the serial pipeline at 24 and, after the two
cycles of the inverse twiddle, is on ``xi_out`` at 26. The frame's first
squarer outputs return from the forward network on ``xf_in`` at
``TILE_XF_LAT + NET_LAT`` (64), and after the pin register and the forward
twiddle the forward frame enters the serial pipeline at 67, ``FRAME_DISTANCE`` after the inverse frame entered at 3.
Row ``k2`` of ``S`` then leaves it at ``88 + k2``, one cycle after the
``eq_`` pins carry that row.

The strip reads a macro in cycle ``c``, and the row is on the tile pins in
``c + 2`` (macro output, then the strip's read register). The ``res_`` pins
are registered once, so a result row is written one cycle after it leaves
the tiles.

Taking a pair
-------------

Each position decides at ``t = -16`` what its next period does. A position
with passes left starts its next pass. Otherwise it takes the oldest waiting
pair if there is one, and it is idle for the period if there is none. A pair
waits once all 14 beats have been received and its seven initial decision
rows have been written. On taking a pair the position latches the
``clk``-domain copies of ``LEAK``, ``SHIFT`` and ``BANK``, and uses them for
all three passes. Every pass takes the same number of cycles, so pairs
finish in the order they were taken, and they are taken in arrival order.

Events of one pass
------------------

================================================  =======================
event                                             ``t``
================================================  =======================
take or next pass                                 -16
staged channel reads (position 0 only, below)     -1, 1, 3, 5
decision and channel reads of row ``k2``          ``br(k2) - 2``
``seq_inv_valid``, rows on ``rb_``                0 to 15
``seq_inv_first``                                 0
inverse networks active                           26 to 47
``cfg_leak``, ``cfg_shift`` of the position       33
forward networks active                           57 to 78
received value and equalizer tap reads            ``85 + k2``
``eq_rx``, ``eq_tap`` of row ``k2``               ``87 + k2``
``res_dec``, ``res_z`` of row ``k2``              ``91 + k2``
decision write, cleaned row write in pass 3       ``92 + k2``
================================================  =======================

Data rows 1 to 7 sit at row positions 8, 4, 12, 2, 10, 6 and 14, so the
decision and channel reads fall on the even cycles 0 to 12 of the slot
(rows 4, 2, 6, 1, 5, 3, 7). The strip drives ``rb_tap = 0`` on the other
nine row positions. The decision rows of a pass are written by ``t = 99``,
well before the next pass reads them at ``t = 128``.

A network is active from the cycle its first column is on the tiles'
``_out`` pins to the cycle before its last column reaches the ``_in`` pins,
for every position with a pass in that period.

Channel read-ahead
------------------

The equalizer reads of position 3 (``t = 86`` to 92) fall on cycles 6 to 12
of the next period, where position 0 reads channel rows 1, 5, 3 and 7 from
the same ``tap`` macros. Those four rows are read seven cycles early, in
cycles 127, 1, 3 and 5, into a staging register of four rows, and they go to
the ``rb_tap`` read register from there. Entry ``(t >> 1) mod 4`` holds the
row whose slot read is at ``t``. No other position meets an equalizer read.

Cleaned rows
------------

Cleaned rows of a third pass arrive at ``t = 93`` to 99, right after the
position's own received-value reads (86 to 92) and before the next
position's (102 to 108). They are written to ``rx`` in the cycle they arrive
and need no write buffer. A longer ``TILE_RES_LAT`` would put them on the
next position's reads; the schedule model then places them through a write
buffer and reports its depth, so a latency change of the tile is caught
there.

Traffic in free cycles
----------------------

Input rows, initial slicing, output reads and APB tap accesses use only the
cycles that the port table leaves free. They never delay a pass.

* An input row is written to ``rx`` in cycle ``w`` only if ``w`` is even,
  ``rx`` is free in ``w`` and no forward row is at the equalizer in
  ``w + 1``. The row goes to
  ``eq_rx`` in ``w + 1`` with ``seq_init_valid`` high, and the slicer's
  decisions are written to ``dec`` in ``w + 6``, a cycle that the forward
  decision writes never use. Each beat is registered at the pins and
  framed in the next cycle, so a row whose second beat is accepted in
  cycle ``w - 2`` is written in ``w``. ``in_ready`` is low for a second
  beat of a row whose write cycle would not qualify.
* An output read of ``rx`` and ``dec`` takes an odd cycle in which both
  ports are free. Splitting the free cycles by parity keeps the input
  handshake out of the output's read decision, which would not meet
  timing behind the input delay. A row read in cycle ``r`` is in the beat
  registers in ``r + 2`` and its first beat in the output register, on the
  ``out_`` pins, in ``r + 3``. The next read waits until both beats have
  gone.
* An APB tap read uses a free ``tap`` cycle. A tap write reads the word in
  one free cycle and writes the merged word in a later one, because the
  macro has no write mask. The word is registered at the end of the strip
  that holds its macro, and a read's tap reaches the APB block one cycle
  later, so the datapath's own tap reads keep their cycles.

SRAM port table
===============

Each sideband has five macros. Both sidebands, and the west and east halves
of ``rx`` and ``tap``, follow the same table, except that an APB access
enables only the macro that holds the addressed tap.

==============  =============================  ===================================
instance        macro                          content
==============  =============================  ===================================
``rx_w_s``      64x256 single port             received values, west lanes
``rx_e_s``      64x256 single port             received values, east lanes
``tap_w_s``     64x256 single port             channel and equalizer taps, west
``tap_e_s``     64x256 single port             channel and equalizer taps, east
``dec_s``       64x64 register file, 1R1W      decisions, all 16 lanes
==============  =============================  ===================================

The west macros hold lanes 0 to 3 and 8 to 11, the east macros lanes 4 to 7
and 12 to 15. Word slot ``i`` (bits ``24i+23:24i``) of a west word holds
lane ``i`` for ``i < 4`` and lane ``i + 4`` otherwise, and of an east word
lane ``i + 4`` and lane ``i + 8``. Bits 255:192 are written as zero. A
``dec`` word holds lane ``k1`` in bits ``4k1+3:4k1``.

Eight pair buffers ``b`` hold a pair's received values (``rx``) and
decisions (``dec``) at row address ``8b + k2 - 1``, so an address is the
buffer and row side by side and needs no adder. Row ``8b + 7`` is unused.
The cleaned values of a third pass overwrite the received values in place. Taps sit at row address
``16*bank + 8*kind + k2 - 1`` with kind 0 for ``H`` and 1 for ``G``.

The tables give the cycle of the period (``16p + t``, modulo 128) in which a
port is used. Cycles that are not listed are free.

``rx`` port:

==================  ==================================================
cycles              use
==================  ==================================================
0 to 3              cleaned rows 4 to 7 of position 2
6 to 12             received rows 1 to 7 of position 3
13 to 19            cleaned rows 1 to 7 of position 3
86 to 92            received rows 1 to 7 of position 0
93 to 99            cleaned rows 1 to 7 of position 0
102 to 108          received rows 1 to 7 of position 1
109 to 115          cleaned rows 1 to 7 of position 1
118 to 124          received rows 1 to 7 of position 2
125 to 127          cleaned rows 1 to 3 of position 2
4, 5, 20 to 85,     input row writes, output reads
100, 101, 116, 117
==================  ==================================================

Cleaned rows are written only in a third pass; the table reserves their
cycles in every period.

``tap`` port:

==================  ==================================================
cycles              use
==================  ==================================================
0, 2, 4             channel rows 4, 2, 6 of position 0
1, 3, 5             staged channel rows 5, 3, 7 of position 0
6 to 12             equalizer taps 1 to 7 of position 3
16 to 28, even      channel rows 4, 2, 6, 1, 5, 3, 7 of position 1
32 to 44, even      channel rows of position 2
48 to 60, even      channel rows of position 3
86 to 92            equalizer taps of position 0
102 to 108          equalizer taps of position 1
118 to 124          equalizer taps of position 2
127                 staged channel row 1 of position 0
others              APB tap reads and writes
==================  ==================================================

``dec`` read port:

==================  ==================================================
cycles              use
==================  ==================================================
``16p`` to          decision rows 4, 2, 6, 1, 5, 3, 7 of position
``16p + 12``, even  ``p`` (``p`` = 0 to 3)
others              output reads
==================  ==================================================

``dec`` write port:

==================  ==================================================
cycles              use
==================  ==================================================
93 to 99            decision rows 1 to 7 of position 0
109 to 115          position 1
125 to 127, 0 to 3  position 2
13 to 19            position 3
others              initial decisions, five cycles after the row's
                    ``eq_rx`` cycle
==================  ==================================================

The equalizer pins carry forward rows in cycles 88 to 94, 104 to 110, 120
to 126 and 8 to 14, and initial rows in any other cycle.

``model/schedule.py`` builds this table from the package constants, checks
that no port is used twice in any cycle of the period, and then runs the
strip cycle by cycle: a full-load hyperperiod, and a long run with irregular
input, output stalls, restarted pairs and APB tap traffic. It also checks
that every decision row is written before the next pass reads it, that
received values are read before they are overwritten and that pairs leave in
arrival order. Its tests include tables with the read-ahead or the write
buffer removed, which it must reject.

Pass latency
============

The pass latency is counted from the decision read of the first data row of
a pass (row 4 at row position 2, read at ``t = 0``) to the last decision
write (row 7):

=====================================  ====
step                                   ``t``
=====================================  ====
decision read of row 4                 0
row 4 on ``rb_dec``                    2
row 7 read, on ``rb_dec`` at 14        12
row 7 at the equalizer                 94
row 7 on ``res_dec``                   98
row 7 decision write                   99
=====================================  ====

That is 99 cycles against a limit of 112. The sequencer measures it for
every pass that starts while no measurement is running and shows the last
completed one in ``LATENCY``. With the fixed schedule it is always 99.
The schedule model computes 99 from the package constants, and the
workload run of the bench read 99 from ``LATENCY`` and 96 cycles a pair in
the sign-off of run tile-02c430e.

Ports of ``bic_top``
====================

The ports of ``bic_top``, the beat formats, the stream handshakes and
framing, the APB register map with its error cases, and the outcome of
requests that meet on one address or resource are specified in the
interface document (Onaga-SSBI interface of bic_top). That document is the
normative one for everything seen at the top's ports and registers.

Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asynchronous at the pin. Each enters a reset synchronizer with
asynchronous assertion and synchronous release in its own domain. Each is
also carried into the other domain by two flops of that domain's clock,
which clear and release that domain's half of the APB handshake on its own
clock edges. The ``clk``-domain reset then runs through a reset pipeline to
every tile and strip unit as a synchronous reset. The local reset forces
every clock gate open, so gated flops see it.

Minimum lengths, what each reset alone does and the order of events at
release are given under "Reset behaviour" below.

Reset behaviour
===============

``bic_reset_ctrl`` holds four reset synchronizers of two flops each. Each
one releases its output on the second edge of its clock after the pin
rises, or on the third when the first flop resolves late. In the two that
serve the pin's own domain both flops clear as soon as the pin falls. In
the two that carry a pin into the other domain only the first flop clears
with the pin, and the second samples it, so ``clk_rst_in_pclk_n`` and
``pclk_rst_in_clk_n`` fall on the first edge of their clock after the pin
falls (the second when it falls right at an edge). No register of either
APB half sees the other domain's pin change between its own clock edges.

=====================  ========  ===========  ======================================
output                 clock     pin          clears
=====================  ========  ===========  ======================================
``clk_rst_n``          ``clk``   ``rst_n``    the reset pipeline to every tile and
                                              strip unit, and the ``clk`` half of
                                              the APB block
``pclk_rst_n``         ``pclk``  ``presetn``  the APB registers and the ``pclk``
                                              half
``clk_rst_in_pclk_n``  ``pclk``  ``rst_n``    the ``pclk`` half
``pclk_rst_in_clk_n``  ``clk``   ``presetn``  the ``clk`` half
=====================  ========  ===========  ======================================

Each half of the APB handshake is cleared by both resets of its domain, so
either pin clears both halves. The flops of these synchronizers that clear
with a pin, and the four synchronizers in the APB block (fourteen flops),
clear asynchronously and are not scan flops. The second flops of the two
crossings have no clear and are scanned like the rest.

Minimum lengths
---------------

``rst_n`` must be held low for at least 7 ``clk`` periods (4.76 ns) and
``presetn`` for at least 3 ``pclk`` periods (30 ns).

The ``rst_n`` figure is two cycles for the synchronizer, four for the reset
pipeline and one for the clock gates. We assume that the pipeline from
``clk_rst_n`` to the tiles and strip units has at most four stages, and the
sequencer's RTL has to keep to that. With the pin held this long every
pipeline stage is in reset at the same time, and every clock gate, which the
local reset forces open, passes at least one edge to its registers while
they see the reset. The pin needs no ``pclk`` edge. The first flop of its
synchronizer in the ``pclk`` domain falls with the pin and stays low until
the first ``pclk`` edge after the pin rises, so the second flop takes even
a pulse of 7 ``clk`` periods that falls between two ``pclk`` edges, and
``clk_rst_in_pclk_n`` then holds the ``pclk`` half in reset for at least one
``pclk`` period.

The ``pclk`` domain has no reset pipeline, so ``presetn`` needs the
synchronizer and one more cycle. ``pclk_rst_in_clk_n`` falls on the first
``clk`` edge after the pin falls and rises after the pulse, so it holds the
``clk`` half in reset for the whole pulse.

Each reset alone
----------------

===============================  ================================  ================================
item                             ``rst_n`` alone                   ``presetn`` alone
===============================  ================================  ================================
datapath and pairs in flight     reset, every pair is dropped      keep running, and pairs in
                                                                   flight finish
``LEAK``, ``SHIFT``, ``BANK``    keep their values                 go to 0, 8 and 0
copies ``cfg_*``                 0, 8 and 0 until the bundle       0, 8 and 0 until the bundle
                                 arrives                           arrives
``cfg_ready``, ``STATUS[0]``     low until the bundle arrives      low until the bundle arrives
APB access, ``pclk`` registers   answered as usual                 waits for the end of the reset
                                                                   unless already answered
APB access, ``clk`` side         ``apb_pslverr`` at once, or on    ``apb_pslverr`` after the reset
                                 the second ``pclk`` edge when     unless already answered
                                 already waiting (below)
tap access at the sequencer      dropped with the sequencer        runs to ``tap_ack``, and the
                                                                   result is dropped
tap table                        kept                              kept
===============================  ================================  ================================

The input stage keeps ``in_ready`` low while ``cfg_ready`` is low, so input
waits in both cases until the bundle has arrived.

After either reset the registers are sent to the ``clk`` domain again as the
configuration bundle (section APB crossing), so the datapath never runs on
values that APB no longer reads back. After ``rst_n`` alone the bundle
carries the programmed values, after ``presetn`` the reset values.

A ``clk``-side access that is waiting for the handshake when ``rst_n`` alone
is asserted ends with ``apb_pslverr`` on the second ``pclk`` edge after the
pin falls (the third when it falls right at an edge). ``clk_rst_in_pclk_n``
clears the command and the ready flag together on the first, and the
waiting transfer is decoded again and finds the ``clk`` side not ready. An
access whose acknowledge the ``pclk`` half has already taken before that
first edge is answered on it with its response, as if the pin had fallen
after it. A tap write ended this
way may or may not have reached the table, because the sequencer may have
taken it before the reset.

A transfer may start in the first ``pclk`` cycle after ``presetn`` rises.
Its setup edge then falls while ``pclk_rst_n`` is still low, and it is
decoded on its first access edge after the release instead, which costs one
or two wait states.

Order of events at release
--------------------------

Edges are counted from the rise of the later pin, and ``t`` is the ``clk``
period. The last column holds when every synchronizer on the way resolves
late.

============================================  ================  =================
event                                         normal            at the latest
============================================  ================  =================
the ``clk`` half leaves reset                 ``clk`` edge 2    ``clk`` edge 3
the ``clk`` half is ready for commands        ``clk`` edge 5    ``clk`` edge 6
datapath out of reset (``rst_n`` only)        ``clk`` edge 6    ``clk`` edge 7
the ``pclk`` half leaves reset                ``pclk`` edge 2   ``pclk`` edge 3
the bundle's request rises                    ``pclk`` edge 6   ``pclk`` edge 7
``cfg_ready`` rises                           5 ``t`` after     6 ``t`` after
                                              the request       the request
``STATUS[0]`` reads 1                         ``pclk`` edge 8   ``pclk`` edge 10
============================================  ================  =================

The rows hold whichever pin rises last. ``STATUS[0]`` is therefore 1 at
most 100 ns after the later pin rises.
After ``presetn`` alone the ``clk`` half also waits for a tap access that the
sequencer is still running, and the figures grow by the time the sequencer
takes to acknowledge it.

After an ``rst_n`` pulse shorter than one ``pclk`` period the ``clk`` half
can leave reset before the ``pclk`` half enters it, on the first ``pclk``
edge after the fall. A command that the ``pclk`` half loaded before the fall
raises its request on that edge and is taken. A bundle then raises
``cfg_ready`` before the rows above, and an access runs with ``cfg_*`` at
their reset values and its transfer ends with ``apb_pslverr``.

APB crossing
============

The register block ``bic_apb`` has a ``pclk`` half, ``bic_apb_pclk``, with
the APB decoder and ``LEAK``, ``SHIFT`` and ``BANK``, and a ``clk`` half,
``bic_apb_clk``, which holds the ``clk``-domain copies of those registers
and drives the sequencer's tap port. The halves share one channel that
carries one command at a time over a four-phase request and acknowledge
handshake. A command is either the configuration bundle or one access to
``BUSY``, ``LATENCY`` or ``TAP``.

==================  =====  ===============================================
command field       width  content
==================  =====  ===============================================
``command_config``  1      the command is the bundle
``command_tap``     1      an access to ``TAP``, else ``BUSY`` or
                           ``LATENCY``
``command_write``   1      tap write
``command_index``   10     tap index ``i``, whose bit 0 selects
                           ``LATENCY`` over ``BUSY``
``command_data``    24     tap write data, or the bundle with ``LEAK`` in
                           bits 11:0, ``SHIFT`` in 15:12 and ``BANK`` in 16
==================  =====  ===============================================

A round trip goes like this:

1. The ``pclk`` half loads the command on one edge and raises ``request``
   on the next, so the command is stable for a full ``pclk`` period before
   the request rises.
2. The ``clk`` half sees the request through a synchronizer and captures
   the command into its own registers. On the next edge it loads
   ``cfg_leak``, ``cfg_shift`` and ``cfg_bank``, or reads ``bank_busy`` or
   ``pass_latency``, or raises ``tap_req`` and waits for ``tap_ack``.
3. It loads the response (24 data bits and an error bit) and raises
   ``acknowledge`` one cycle later.
4. The ``pclk`` half sees the acknowledge through a synchronizer, takes the
   response into ``apb_prdata`` and ``apb_pslverr``, raises ``apb_pready``
   and lowers the request.
5. The ``clk`` half sees the request low and lowers the acknowledge. The
   ``pclk`` half loads its next command only once it sees the acknowledge
   low.

The command and the response are held data. Each is sampled only on an edge
enabled by the synchronized handshake signal that follows it, and each stays
unchanged from one cycle before that signal rises until the other side has
answered. Two flags also cross from ``clk`` to ``pclk``: ``clk_up``, which
says that the ``clk`` half takes commands, and ``cfg_ready``, which is
``STATUS[0]``.

=======================================  ========  ========  ==============================
signal                                   from      to        crossing
=======================================  ========  ========  ==============================
``request``                              ``pclk``  ``clk``   ``bic_sync``
``acknowledge``                          ``clk``   ``pclk``  ``bic_sync``
``clk_up``                               ``clk``   ``pclk``  ``bic_sync``
``cfg_ready``                            ``clk``   ``pclk``  ``bic_sync``
``command_*``                            ``pclk``  ``clk``   held, enabled by ``request``
``response_data``, ``response_error``    ``clk``   ``pclk``  held, enabled by
                                                             ``acknowledge``
=======================================  ========  ========  ==============================

The constraints must bound the command and response paths to 10 ns. The
command is captured at least one ``pclk`` period and two ``clk`` periods
after it changes, and the response at least one ``pclk`` period after it
changes, so that bound keeps the handshake correct. The inputs of the four
synchronizers must be bounded to one period of their destination clock.

Configuration bundle
--------------------

The bundle is sent after every write to ``LEAK``, ``SHIFT`` or ``BANK`` that
ends without ``apb_pslverr`` and after every reset of either domain. A write
sets a flag that is cleared when the bundle is loaded. A write on that same
edge sets it again, so the last value written is always sent. The bundle
goes ahead of an access that waits for the channel, which keeps APB writes
in their bus order in the ``clk`` domain. For example a tap write that
follows a ``BANK`` write reaches the sequencer after ``cfg_bank`` has taken
the new bank.

The ``clk`` half raises ``cfg_ready`` once it has received a bundle since its
last reset and ``datapath_out_of_reset`` is high. ``datapath_out_of_reset``
may fall only while ``clk_rst_n`` is low.

Crossing window
---------------

A value written to ``LEAK``, ``SHIFT`` or ``BANK`` reaches ``cfg_leak``,
``cfg_shift`` or ``cfg_bank`` at most one ``pclk`` period and five ``clk``
periods (13.4 ns) after the write's last APB cycle when the channel is free.
At worst the write lands on the edge that loads the previous bundle and
waits for that round trip of 7 ``pclk`` periods. With every synchronizer
late the value then arrives 9 ``pclk`` and 5 ``clk`` periods (93.4 ns) after
the write. The crossing window is therefore 100 ns from the end of the
write, and a pair that starts within it may use the old or the new value.

Wait states
-----------

==================================================================  ===================================
access                                                              wait states
==================================================================  ===================================
``pclk`` registers, and every error but a tap write to a busy bank  0
``BUSY``, ``LATENCY``                                               at most 6 + ceil(6 t / T)
``TAP``                                                             at most 6 + ceil((6 + L) t / T)
``clk`` side, behind a bundle                                       up to 14 more
==================================================================  ===================================

An access is behind a bundle when it comes right after a configuration
write or right after ``STATUS[0]`` rises.

``L`` is the sequencer's tap latency, the number of ``clk`` cycles from the
edge that raises ``tap_req`` to the edge that samples ``tap_ack``, and ``t``
and ``T`` are the ``clk`` and ``pclk`` periods. The ``clk`` half answers
``(6 + L) t`` after the request rises, where ``L`` is 0 for ``BUSY`` and
``LATENCY``. The access then takes 4 wait states, plus one for every
started ``pclk`` period of that answer, one more if the acknowledge's
synchronizer resolves late and one more if the previous command's release
was late. ``L`` is at most 19 for a tap read and 26 for a tap write, when
the request meets the tap port's longest run of taken cycles (127 to 12).
At 0.680 ns and 10 ns ``BUSY`` and ``LATENCY`` therefore have at most 7 wait
states, a tap read at most 8 and a tap write at most 9. With the channel
free and no late synchronizer, ``BUSY`` and ``LATENCY`` take 5.

Right after a configuration write the access may first wait for the bundle
in flight and for one more bundle queued by a later write, each a round trip
of 7 ``pclk`` periods, or 9 with late synchronizers. Right after
``STATUS[0]`` rises the bundle that raised it may still be releasing the
channel, which fits in the same allowance.

Reset of the channel
--------------------

The two halves do not leave reset together. The ``clk`` half is released
two or three ``clk`` periods after the pin and the ``pclk`` half two or
three ``pclk`` periods after it, so a request that the ``pclk`` half left high can still be
high when the ``clk`` half starts. To avoid taking it for a new one,
the ``clk`` half waits two cycles after its reset for the request
synchronizer to fill, because a cleared synchronizer reads low whatever the
request is. It then waits for the request to read low and for the tap port
to be idle, and only then raises ``clk_up``. The ``pclk`` half sends nothing
before it sees ``clk_up``, and it always sends the bundle first, except a
command loaded just before an ``rst_n`` pulse shorter than one ``pclk``
period (section Order of events at release). This holds for any order and distance of the two releases. It needs only two ``clk``
edges between a pin falling and the ``pclk`` half's release, so that the
``clk`` half has cleared ``clk_up`` by then, which the two synchronizer
cycles of ``pclk`` give many times over.

While a transfer waits, the ``pclk`` half decodes it again on every edge. A
``clk``-side access whose command a reset has cleared therefore meets the
cleared ready flag and ends with ``apb_pslverr`` on the next edge, and
``apb_pready`` never hangs.

``tap_req`` is cleared by ``clk_rst_n`` alone. ``presetn`` alone never
withdraws a tap access that the sequencer has not acknowledged. The
``clk`` half takes ``presetn`` on the first ``clk`` edge after the pin
falls, so a command captured on that edge does not start, and one
captured on the edge before it starts and runs to ``tap_ack``. ``tap_write``, ``tap_index`` and ``tap_wdata`` are valid only while
``tap_req`` is high, and they do not change while it is.

``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` come from registers.
``apb_pready`` is high only in the last access cycle of a transfer and
``apb_pslverr`` only with it.

Sizing
======

``TRANSFORM_DATAPATHS`` in ``bic_pkg`` is the number of serial transform
pipelines in a tile, and with it the number of inverse and forward network
pairs in the strip. It is 2, one for each sideband, and the RTL is built
only at that value.

At 1 the two sidebands would share one pipeline in every tile and one
network of each kind in the strip. A pair would then occupy the datapath
for 192 cycles instead of 96, which halves the throughput. The pass latency
fails as well. The mixer needs both sidebands' samples of the same instant,
so the first sideband's samples would wait one 16-cycle frame for the
second's, and the last decision write of a pass would move 16 cycles later.
That turns the 99 cycles of the pass latency table into about 115, over the
limit of 112.

The plan counted the units. A tile holds 36 general 12 x 12 multipliers
with two pipeline stages each, the delay lines of two serial pipelines, two reorder buffers, its port and stage registers,
and about 3,000 scan flops in all. The strip's four networks with their
prefix adders and constant twiddles, the tap staging, the SRAM read
registers and the hold buffers on the SRAM inputs come to about 40,000
cells before the sequencer and the APB block are added.

========================  ============  =========================
count (cells)             ``bic_tile``  ``bic_top`` own logic
========================  ============  =========================
hand-off estimate         17,000        35,000
planned from the units    20,000        45,000
cell limit                34,000        70,000
first synthesis           24,966        61,911
after the timing fixes    24,966        63,137
========================  ============  =========================

The tile's count is from run tile-c01276b, and its RTL has not changed
since. The top's first count is from run top-cd18bde. The RTL changes
after it, chiefly the registers on the strip's long tap read, output and
input paths (section Floorplan, Strip), add 1,226 cells, and the synthesis
of commit 4f939a2 gives 63,137. The RTL is unchanged from that commit to
the present. The top's counts
include its 26 block instances, the sixteen tiles and ten memories, so the
top has 63,111 standard cells of its own.

The synthesized hierarchy comes to 16 x 24,966 + 63,137 = 462,593 cells,
against 365,000 planned from the units and about 310,000 in the hand-off.
Both levels stay under their cell limits. The tile outline below is taken
from the tile's count. Nothing is padded or cut to meet an estimate.

Floorplan
=========

The top's outline (the die) is 530.9 x 333.4 um. Sixteen tiles stand in
two rows of eight, and the strip runs between the rows along the whole
width of the die. Data enters at the west end of the strip and leaves at
the east end, and the clock, APB, reset and scan pins come up from the
south edge through a channel at the center of the south row.

Tile outline
------------

The tile is 60.48 x 96.39 um, 1,120 sites by 357 rows of 0.27 um. The
plan sized it at 52 x 92 um from the planned 20,000 cells. The outline as
built is taken from the first synthesis (run tile-c01276b), whose 24,966
cells take 3,524 um2. The layout swaps each of the 3,926 flops for the
scan flop of the same drive, which is 0.073 um2 larger, and that gives
3,810 um2. Taps and end caps add about 0.8%, so the cells take 3,840 um2,
and at 66% utilization the tile needs a core of 3,840 / 0.66 = 5,819 um2.

The tile's width sets the length of the die, so the width is chosen to
keep the die near 1.6:1. The outline script tries widths in steps of eight
sites, takes the rows that give the core at each, and builds the die around
the tile. At the plan's 52 um the tile would be 112 um tall, and even with
the plan's 100 um strip the die would be 465 x 337 um (1.38:1). With the
130 um strip of the section Strip below, the closest fit is 1,120 sites
(60.48 um) and 357 rows (96.39 um). The tile then has 5,830 um2, and the
cells fill 3,840 / 5,830 = 65.9% of it.

The outline is fixed at RTL freeze.

The strip-facing edge must hold all of the tile's 410 signal pins. They
are spread evenly over the edge, 1 um clear of each corner, on M5 and M3 in
turn, so each layer gets a pin every 2 x 58.48 / 410 = 0.285 um. That is
about every sixth M5 track (0.048 um pitch) and every eighth M3 track
(0.036 um pitch), which leaves room for the wires that turn into the
tile.

Rows and orientations
---------------------

Lanes 0 to 7 form the north row, west to east, in R0. Lanes 8 to 15 form
the south row, west to east, in MX. Tile ``i`` therefore sits in the same
column as tile ``i + 8`` and faces it across the strip. Mirroring about the
x axis keeps the pin order along the edge, so the pins of the two tiles of a
column line up, and the first network rank (lane ``i`` with lane ``i + 8``)
runs straight across the strip.

The channels between tiles are 4.75 um wide, except the one between
columns 3 and 4, which is 9.94 um. The floorplan asks for 5 and 10 um and
rounds the tile pitch down to 0.432 um, the grid on which every tile origin
meets the sites and the M3 to M5 tracks. The south part of the center
channel carries the clock tree's root, the APB, reset and scan nets from the
south pins up to the strip. The north row keeps the same 9.94 um gap so
that the columns line up. The
channels hold no logic except the buffers of the nets that run through
them.

Die
---

The width is eight tiles and seven channels,
8 x 60.48 + 6 x 4.752 + 9.936 = 522.29 um, with 4.32 um at the west and east
edges for the port pins. The height is two tiles and the strip,
96.39 + 129.33 + 96.39 = 322.11 um, with 5.4 um at the north and south
edges. That gives 530.9 x 332.9 um (0.177 mm2), an aspect ratio of 1.59.
The plan had 465 x 295 um (1.58:1) with 52 x 92 um tiles and a 100 um
strip.

Macro origins keep to two grids at once. The unmirrored ones (the north
tiles and the memories) sit on multiples of 2.16 um in y, where the
0.27 um rows and the 0.048 um M4 tracks meet, so that the top's M4 tracks
run through the memories' M4 pins and the north tiles' short M3 pins
exactly as the macros' own tracks do. On the row grid alone the router
found no access to 873 memory pins. The south tiles are mirrored, and at
the row grid their pins meet the top's tracks as placed. That rounds the
north row down by 0.54 um, so the strip is 479 rows and not 481.

Strip
-----

The strip is 129.33 um tall (479 rows). Its height is set by the
routing across the memory row and not by its cells. The plan had 100 um.
The first placement of the top (run top-w1) kept the 100 um, and its
global route left 11.8% of the die above the capacity that detailed
routing can fill, nearly all of it in the strip over the memory row. The
macros block M2 to M4, so across their 46.8 um only M6 runs east and west.
Over one tap macro the routes needed 1,505 M2, 1,323 M4 and 1,495 M6
tracks against 1,475, 1,106 and 1,561. The extra 30 um add 833 M2, 625 M4 and
469 M6 tracks, about 47% more, and at 130 um (run top-cd18bde) the share
above capacity fell to 4.1%, with the densest gcell at 123% and 3
overflowing gcell edges. It is not yet shown that this routes clean (see
the design review, row R11).

After the ten macros take 12,900 um2, about 54,900 um2 of the strip's
522.29 x 129.87 um are left. Run top-cd18bde placed 121,741 um2 in all,
which less 16 x 5,830 um2 of tiles and the macros leaves about 15,500 um2
of the top's own cells, some 28% of the strip.

The SRAM row lies on the strip's center line, one 64x256 macro
(33.25 x 46.8 um) under each tile column. The west macros (``rx_w_s`` and
``tap_w_s`` of both sidebands) sit under columns 0 to 3 and the east
macros under columns 4 to 7, so every macro serves the lanes of its own
half and no memory read bus crosses the center. The ``tap`` macros stand at
the ends of the strip, ``tap_w_l`` and ``tap_w_r`` under columns 0 and 1
and ``tap_e_l`` and ``tap_e_r`` under columns 6 and 7. The ``rx`` macros
sit next to the center, ``rx_w_l`` and ``rx_w_r`` under columns 2 and 3
and ``rx_e_l`` and ``rx_e_r`` under columns 4 and 5. The input stage at the
west end writes both ``rx`` halves and the output stage at the east end
reads both, so this order halves the longest stream distance. The plan had
the ``rx`` macros under the outer columns, and in run top-w1 the output
stage's read data crossed the whole die.

All eight are in R0 with their pins on the west edge, and each is pushed
to the east side of its column, which leaves a 27.2 um gap at its pin edge
for the read and write registers. The gap west of the column 4 macro is
37.2 um wide and holds both ``dec`` register files (8.36 x 28 um each) back
to back in its middle, ``dec_l`` in R0 with its pins to the west and
``dec_r`` in MY with its pins to the east. That leaves about 10 um on each
side for the pin escapes of the register files and of the column 4 macro.
The register files' words carry all sixteen lanes, which suits the center.

The macro row leaves a band of 41.5 um above and below it. The network
ranks of lanes 0 to 7 sit in the north band and those of lanes 8 to 15 in
the south band. The first rank crosses between the bands in the gaps
between the macros. The four-column rank (lane ``i`` with lane ``i + 4``) is
the only wide exchange across the center. The input assembly sits at the
west end of the strip, the output stage at the east end, and the pass
sequencer and the APB block in the middle, next to the center channel.

The APB tap word is held in a register at each end of the strip, next to
its macros, because the tap read from the end macros to the APB block at
the center crossed some 230 um. The output beats leave from an output
register fed only by the beat registers, and each input beat is registered
at the west pins and framed in the next cycle. Left to the placer, the
output registers sat next to the beat registers in the middle of the
strip, 300 um from the east pins, and the output ports missed by 60 ps.
The flow therefore holds the input beat registers in a 12 um band along
the west pins and the output registers in one along the east pins, each
as tall as the strip. The wire then runs between two registers of the
strip, which have the whole cycle for it.

The ``in_ready`` register takes its next state from the input framing
counters in the middle of the strip and from ``in_valid``, and drives its
west pin and the beat flags in the west band. The placer puts it with the
counters, 263 um from its pin, where its port path took some 250 ps of
buffers against the 320 ps that its budget and the uncertainty leave. The
repair on the routed layout therefore moves it to x = 200 um at its own
height, with the cells of its next-state logic that feed nothing else and
lie within 20 um of it, takes out the buffers of its connections, which
its rounds then buffer again for the new place, and clocks it from a leaf
of the tree within 30 um. On the layout of commit aa6b500 the layout
tool reads its input paths at +17.6 ps at SS from the beat flag in the
west band and +38.9 ps from the output stage's pointer, and sign-off reads
its port path at +58.3 ps (run top-8967ffe). Moved after global placement instead, with
the same logic, the register left the route stage's repair to string 45
buffers on the wire of one input beat register, 245.6 ps short.

The vertical cut through the center of the strip carries the four-column
rank of all four networks (1,536 wires) and the far half of every input
and output beat (192 wires each way), about 1,900 wires in all. The strip's
130 um give 2,705 M4 and 2,029 M6 tracks, less 583 M4 tracks where the
register files block M4, so about 4,150 horizontal tracks besides M2,
against about 3,060 in the plan's 100 um. The plan took this cut for the
densest place of the top, but the first global route found the memory row
denser, as above.

Pins
----

================  ===========  ======  ==================================
pins              count        edge    layers
================  ===========  ======  ==================================
input stream      387          west    M4, M6, within the strip's height
output stream     451          east    M4, M6, within the strip's height
south ports       105          south   M5, M7, within the center channel
tile signals      410 a tile   strip   M5 and M3 in turn, in the order of
                                       the tile's port table
tile power        VDD, VSS     n/a     M6 straps
================  ===========  ======  ==================================

The south ports are the clocks, resets, APB and scan. The north edge of the
die has no pins. The stream pins keep 1 um clear of the strip's edges. On
the south edge the pins keep 0.5 um clear of the tiles, so they have 8.9 um
of the 9.94 um channel. That offers about 160 pin slots at two tracks a pin
on M5 (0.048 um pitch) and M7 (0.064 um pitch), for 105 pins.

Routing layers
--------------

Tiles route signals on M2 to M6 and the top on M2 to M7. M1 carries only
the cells' pins and the rails. Over a tile the
top can use only M7. M8 and M9 carry power only.

Power grid
----------

The tile grid is M1 and M2 rails along every row, with vertical straps on
M5 and horizontal straps on M6 at a 2.7 um pitch, and the tile's power pins
are its M6 straps. The M5 straps stop short of the pin edge, so the row
along that edge would reach the grid only through the vias at its two ends.
That row is left without cells. At full load its input buffers drew the
tile's largest drop there (1.6% on VSS), and with the row empty and the
straps at 2.7 um instead of 5.4 um the drop is under 0.3% on both rails.
The top uses the same rails with straps at 5.4 um in the strip and
crosses the macros' M4 supply stripes with its M5 straps. It adds vertical
M7 straps over the whole die, which land on the tiles' M6 straps, and an
M8/M9 mesh above. The bump grid is modelled as power sources on the M9
straps, at most 40 um apart for each rail, which over the die gives at
least 14 x 9 sources per rail. The M8 and M9 mesh has a strap of each rail
every 40 um.

The static IR drop is limited to 2.5% per rail in total. Because the drops
of the two levels add, the limit is split as 0.3% inside a tile and 2.2%
at the top (1.9 mV and 13.9 mV at 0.63 V). The top gets the larger share
because its current crosses the whole mesh from the bumps to every tile
pin, while a tile's current only runs from its M6 straps down to its rails.

Clocking
========

The datapath runs on ``clk`` and the APB registers on ``pclk``. The two are
asynchronous, and every signal between them passes a synchronizer wrapper
or the APB handshake with held data.

=========  ===========  ==========  ==========
mode       ``scan_en``  ``clk``     ``pclk``
=========  ===========  ==========  ==========
``func``   0            0.680 ns    10 ns
``shift``  1            10 ns       10 ns
=========  ===========  ==========  ==========

In ``shift`` both resets are held high and ``scan_en`` opens every clock
gate through its test enable, so the chains shift at 100 MHz through every
register. The ``pclk`` tree is small and local to the APB block, and it has
no insertion target.

Clock plan
----------

The ``clk`` pin sits on the south edge in the center channel. The flow's
tree builder grows one tree from that pin over the whole top. Its sinks
are the strip's registers, the clock gates and the sixteen tile clock pins
on the strip-facing edges, about 490 um from the pin to the farthest one.
The buffers are SLVT, the wires are estimated at M5's resistance, and the
builder's skew bound is 40 ps.

Every tile has its own tree from its clock pin. It is built once with the
tile and placed sixteen times, and its insertion delay at the slow corner
goes into the tile's timing view as the latency of its clock pin. The top's
tree then balances the strip's registers against the tile pins plus that
latency, so a tile's clock pin is reached some 150 ps before the strip's
registers.

The tree is the builder's own, with two changes after it is built that
the paragraphs below describe, and there is no hand-built trunk. We had
first planned one up the center channel and along the strip, with
length-matched branches to the tile pins. A trunk balances only the tile
pins, and the builder's tree already brings them close together, so it
was dropped. The table gives the targets and the figures of the own flat
check over both levels at the slow corner, early and late arrivals with
their 5% derates.

===========================================  ========  =====================  ============
quantity                                     target    as built               layout
===========================================  ========  =====================  ============
insertion, ``clk`` pin to any register       650 ps    473.8 ps               aa6b500
skew over the registers of both levels       120 ps    115.6 ps               aa6b500
earliest register of each tile               none      361.1 to 369.1 ps      a75aa78
early arrival at the strip's registers       none      336.8 to 390.0 ps      a75aa78
===========================================  ========  =====================  ============

On the layout of commit f971b51 the same check read 450.7 and 110.7 ps,
and on that of 8efa8b1, whose clock tree is the same as f971b51's, 438.9
and 102.1 ps. Since commit 92f712b the final stage
extracts with each via's resistance, as sign-off does, and the flat check
reads that extraction. We take that for the cause of the later arrivals'
12 ps, but did not trace it further.

On the layout of f971b51 the skew split roughly as follows. The 5% early
and late derates on a path of about 400 ps open some 40 ps between two
registers with the same nominal arrival (0.10 x 400 ps). The strip's
registers spread over about 53 ps, because the builder balances each leaf
net on its own and the strip's leaves lie at different depths. The tile
pins add at most 8 ps. A trunk could only remove those last 8 ps, against
a margin of 9.3 ps to the target, and it would cost a hand-placed buffer
chain that the builder would then have to balance against. The insertion
target leaves 199 ps, more than a trunk's buffers would add or save. On
the layout of 0130aeb the skew was 139.8 ps, 19.8 ps over its target: the
latest registers were the strip's, in the sequencer and the ``clk`` half
of the APB block, which the tree clocked up to 60 ps after the top's mean,
and the earliest the strip's registers beside the memories. With the
late branches mended (below) it is 115.6 ps on the layout of aa6b500,
from ``u_memories.eq_rx[44]`` (earliest) to ``u_memories.eq_tap[310]``
(latest), both in the strip.

Each memory clock pin (one on an SRAM, a read and a write clock on a
register file) has a clock gate of its own, enabled by that port's access
(``ce_in``, ``ren_in`` or ``wen_in``), so a memory's clock runs only in the
cycles that the port table gives it. The macros draw all of their power on
their clock edges: with free-running clocks the memories took 49 of the
53 mW that the top drew when idle.

The gates' clock pins are taken off the clock before the tree is built, so
that the builder does not give the memories a macro tree of their own. Each
gate then goes beside its memory pin, with a buffer of its own beside it,
driven from the tree four levels above the register leaf nearest to the
pin. Hung directly on that leaf, a memory's 25 fF and the wire to it came
125 ps after the registers around it, and hold repair put some 14,000
buffers into the memory inputs. Without the gates, three levels up clocked
the memories some tens of ps ahead of their registers, which covers part of
their 50 ps hold time; the gate adds some 35 ps, which the fourth level
takes back.

The port budgets count from the mean clock arrival at the top's registers,
and the registers on port paths must be clocked within 5% of the period
(34 ps) of that mean at every corner. The output stage's gate in front of
the 448 output registers hangs on a leaf of the tree and drives three
levels of its own, which clocked them 37 ps after the mean at the slow
corner. That gate therefore takes its clock one buffer higher up the tree
than the builder hung it, which saves the leaf buffer. The tree stage
reports the port registers' spread around the mean at each corner.

The builder balances each leaf net on its own, and it leaves some
branches deep. On the layout of commit b651cab two reset pipeline stages
next to the tiles came 54 ps after the top's mean at the slow corner, and
set the spread over both levels to 122.5 ps. On the netlist of commit
0130aeb whole branches came late: the one above 187 registers of the
sequencer 37.8 ps after the mean on average, and the one above 347
registers of the ``clk`` half of the APB block and the tap stage 35.6 ps
after it, each below a pair of buffers a few um apart where the builder
had padded the branch to the depth of the others. After the tree is built
the flow therefore mends the tree in two steps, each reading the
estimated wires again.

1. A branch whose registers come more than 25 ps after the mean on
   average, and which starts with a buffer that drives a single buffer or
   clock gate within 10 um, loses the first buffer of the pair, the
   shallowest first. That takes the branch one buffer earlier and leaves
   the load on the net above it as it was. A branch more than 20 ps late
   whose buffer's pins see more than 45 ps of slew at the slow corner
   takes the next buffer size.
2. Registers more than 30 ps after the mean, and port registers more
   than 20 ps after it, take their clock one level higher, port registers
   first and each kind the latest first. Where at least three quarters of
   a leaf's pins are late and one of them is a port register, the leaf's
   buffer takes its input from the net above its driver, which moves the
   whole leaf one buffer earlier for a single pin of load. Other late
   registers move singly onto the net above their leaf buffer until that
   net carries six registers, counting those it already has, and only
   where the net's slew at the leaf buffer is at most 40 ps at the slow
   corner, since the register then sees that edge.

Moving a whole cluster of registers onto one net overloads its buffer and
makes them later (229 registers on one net put port registers 92 ps after
the mean on a trial layout), and eight single registers on one BUFx4 net
brought its clock slew to 58.5 ps at TT on the layout of commit e7a2341.
On the layout of commit 0130aeb, whose step counted only the registers it
added itself, the tree stage and the routed repair each moved six
registers onto one BUFx8 net that spans some 90 um, and sign-off read
108.67 ps of clock slew at TT at its far pins against 60 ps. Leaves
without a port register do not move whole, because the placement's
repair then times long paths into them against their late clock: with
every mostly late leaf moved, the input beat registers lost 40 ps of
setup. On the layout of commit bf1e7eb the first step took out six buffers and
resized none, and the second moved no register: by the flow's estimate no
register was left more than 30 ps after the mean, and the port registers
lay within 21.2 ps of it at both corners.

The tree stage reads estimated wires, and some leaves come out later once
they are routed. On the layout of commit 7c6cdc4 sign-off read the ``in_ready``
register 49.9 ps after the mean at the slow corner, and two more port
registers over 34 ps. The repair stage on the routed layout therefore
repeats step 2 on extracted wires before its rounds: port registers
more than 20 ps after the mean and other registers more than 40 ps after
it take their clock one level higher, and the clock nets that changed are
routed again. The layout tool's extraction reads these registers some
7 ps earlier than sign-off, which the lower limit for port registers
allows for. The rounds then repair what the earlier clocks moved. Moving
every mostly late leaf whole at this step was tried on the routed top of
commit 530ecac: the 18 leaf buffers that it put on one net slowed that
net, and a port register went to 40.8 ps after the mean. On the layout
of commit aa6b500 two port registers were over the limit and stayed on
their leaves, because the nets above them have more than the 40 ps of
slew at their buffers that a raise allows: the ``in_ready`` register,
moved in the same stage (see Floorplan), at 27.2 ps after the mean
(51.4 ps of slew above it) and ``u_output.second_beat`` at 20.2 ps
(47.0 ps).

The rounds read the output ports' setup worse than sign-off, because the
layout tool counts an output budget from the early clock arrival at the
reference register, where sign-off counts it from the late one: some
50 ps at the slow corner. They can stop on an output port path for too
little gain and leave register paths under the setup margin. After the
rounds and the hold trim, the cells on the worst path to each register
endpoint still under the setup margin therefore take the SLVT flavour of
the same cell, which keeps its footprint and pins, so no wire changes; a
swap goes back where it leaves a hold check of the cell's outputs under
the hold margin. On the layout of commit aa6b500 the rounds ended at
+12.8 ps in their own reading, with the ``in_ready`` port's extra margin
counted, and no register path was left under the margin.

The final stage reports the largest clock-pin slew at each corner, the
typical one included, and the CI's routing check fails a level over the
60 ps that sign-off allows at the typical corner.

Clock gating
------------

The top's tree above the gates is never gated. In a tile each pipeline
stage has its own gate just below the root of the tile's tree, enabled from the broadcast frame
control (``seq_inv_valid``, ``seq_inv_first`` and ``seq_init_valid``)
delayed to that stage. In the strip each network, each SRAM group with its
read registers, the channel staging, the input assembly and the output
stage has its own gate, and so has each memory clock pin. Only the
sequencer's state, the reset pipeline, the synchronizers and the APB
registers run ungated, which keeps at least 95% of the flops behind a gate.
The local reset and ``scan_en`` both force every register's gate open, the
reset so that gated flops see it. A memory's gate opens only for an access
or ``scan_en``, because a memory holds no reset state. With no pair in the
block every gate is closed and only the top's tree above the gates and the
tiles' root buffers toggle.

Idle power and insertion delay pull against each other. A gate high in a
tree stops everything beneath it, so the higher the gates sit, the less an
idle block burns. But a gate high in a tile's tree lies on the path to every
register of its stage. It is slower than the buffer it replaces, and its
enable must meet setup at the gate, whose clock arrives earlier than the
registers' by the whole subtree below. We therefore use one level of gates
in each tile, right below its root, and none in the top's tree. The frame
control is known cycles ahead, so each enable can be registered next to its
gate, and the early clock at the gate costs no logic depth.

The insertion delay from the ``clk`` pin to any register of either level
must be at most 650 ps at the slow corner, and the skew over all registers
of both levels at most 120 ps. Both are measured flat across the hierarchy.

Timing margins
--------------

Sign-off needs a slack of 0 or more, and the SDC's uncertainties (20 ps
for setup, 8 ps for hold) already stand in the constraints, so a margin
in the flow only covers the difference between the flow's reading and
sign-off's. The final stage reads no such difference, because it times
each corner on its own on a SPEF that OpenROAD extracts as sign-off does.
On the layouts of commits 0be3791 (tile) and 8efa8b1 (top) its setup and
hold figures at SS and FF equal sign-off's to 0.1 ps.

The repair on the routed top (ECO) cannot work that way. Its rounds
extract again after every change with the router's own engine, which
takes no via resistance and reads about 7% more capacitance than sign-off
on the top, and they time both corners in one session. We compared the
rounds' reading with sign-off's on every endpoint of the top of commit
8efa8b1 that lies within 40 ps (setup) or 30 ps (hold) of its limit in
either reading, and the margins are the largest gap rounded up to the
next picosecond:

=========  ======  =========  ===========  ==============  ======
check      corner  endpoints  largest gap  99% of them     margin
=========  ======  =========  ===========  ==============  ======
setup      SS      298        9.0 ps       6.8 ps          9 ps
hold       FF      2,996      7.3 ps       4.7 ps          8 ps
=========  ======  =========  ===========  ==============  ======

A positive gap means the rounds read more slack than sign-off. The
output ports go the other way: the router's timer counts an output delay
from the early clock arrival at its reference register, while sign-off
takes the late one, so the rounds read those ports up to 56 ps worse
than sign-off and repair them more than needed. The own flat check times
in the same tool, one corner a session, and reads the ``in_ready`` port
10 to 12 ps worse still than the rounds (-29.3 against -17.6 ps on the
layouts of commit bf1e7eb), so the rounds give that port 12 ps more setup
margin, for the rounds only.

The streaming inputs go the other way, by more than the margin. On the top
of commit 3f929db the rounds read the hold of ``in_data[234]`` 14.1 ps
better than sign-off (+11.9 against -2.2 ps at FF), because sign-off's
extraction reads the input beat registers' clock up to 16 ps later than
the router's, against about 6 ps at the ports' reference register. The
rounds therefore lower the minimum input delay of ``in_valid``,
``in_first``, ``in_data`` and ``out_ready`` by 10 ps more, 18 ps of margin
in all, for the rounds only. On the layout of commit e7a2341 no path from
those ports is among the five worst hold paths at FF, the fifth of which
keeps 4.8 ps; the worst of them, ``in_data[342]``, keeps 8.2 ps.

Targets
=======

==========================  ===========================================  ==========================
target                      limit                                        measured by
==========================  ===========================================  ==========================
``clk``                     1.47 GHz (0.680 ns) at SS, 0.63 V, 100 C     sign-off timing
``pclk`` and scan shift     100 MHz                                      sign-off timing
setup and hold              met at SS and FF with 5% OCV, uncertainty    sign-off timing on
                            20 ps for setup and 8 ps for hold            extracted parasitics
input delay                 272 ps                                       sign-off port budgets
output delay                340 ps                                       sign-off port budgets
APB input and output delay  5 ns                                         sign-off port budgets
``clk`` skew                120 ps over all registers of both levels     flat timing script
``clk`` insertion delay     650 ps from the pin to any register          flat timing script
SLVT cells                  at most 32% of cells                         own script
idle power                  at most 15% of full load, standard cells     idle and workload runs
gated flops                 at least 95%                                 own script
pass latency                at most 112 cycles, decision read to         workload run
                            decision write, without contention
throughput                  one pair per 96 cycles, 13.7 Gb/s            workload run
static IR drop              2.5% per rail, 0.3% tile and 2.2% top        sign-off at each level
tile utilization            66%                                          floorplan check
channels                    at most 10 um                                floorplan check
die aspect ratio            near 1.6:1                                   floorplan check
==========================  ===========================================  ==========================

The throughput is 896 decided bits a pair (112 subcarriers, two sidebands,
four bits) in 96 x 0.680 ns, which is 13.7 Gb/s. The idle ratio compares
the standard-cell power of the idle run (clock running, no traffic) with
that of the sustained workload, both from the testbench's activity. The
measured figures, each with the run that made it, are kept with the runs.
