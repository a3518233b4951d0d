Flat setup reading with inputs switching together
=================================================

The flat check (``make check-clock-bic_top``) reports two setup figures at SS. The
judged one times every arc as the Liberty describes it, one input switching while the
others hold, as sign-off's timer does. The other is the layout tool's default model,
in which a gate's inputs that it takes to carry one signal switch together and each
such arc gets an extra delay. On the final layouts of both levels the check reads
+7.6 ps in the first model and -71.1 ps in the second, and the negative paths lie only
in the forward multiplier (``u_forward_multiply_r``) of tile copies 0 and 8. We read
the worst of those paths arc by arc in both timers to find out which model holds for
these cells.

The short answer is that the -71.1 ps is not a real effect. Most of the extra delay sits
on gates whose other inputs have settled long before the path input arrives, and such a
gate switches exactly as its Liberty arc was characterized. Nothing needs fixing in the
RTL or the layout.

What was run
------------

Every session read the SS Liberty of the three threshold flavours and the memories, the
netlists that sign-off exported (``signoff/bic_tile/layout/final.v`` and
``signoff/bic_top/layout/final.v`` under the build folder) and sign-off's own extraction
(``parasitics/SS.spef`` of each level), linked as in the flat check::

    read_verilog bic_tile.v; read_verilog bic_top.v; link_design bic_top
    read_spef -corner slow top.spef
    read_spef -corner slow -path g_tile[k].u_tile tile.spef   ;# k = 0 to 15
    read_sdc constraints/bic_top_func.sdc; set_propagated_clock [all_clocks]
    source tools/flat_timer.tcl; timer_inputs together        ;# or one_by_one

The layout tool's timer ran on 2 threads in about 35 s and 2.8 GB a session.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - run
     - result
   * - flat top, both models, worst setup of ``clk``
     - -63.9 ps together (``product[23]`` of copy 0), +2.7 ps one by one (``out_ready``
       to ``u_output.done_count[3]``, a port path of the top). 1,502 drivers without
       parasitics, none of them with a load (unused adder outputs and ports).
   * - flat top in OpenSTA 3.1.0 (``sta``)
     - Not usable. With the reads above, 617,742 drivers stayed without parasitics
       because each ``read_spef`` of a corner replaces the last. With ``-name`` on every
       read, none were annotated. Both runs were stopped before any path was read.
   * - ``bic_tile`` alone in ``sta`` and in the layout tool, with sign-off's tile
       parasitics and ``bic_tile_func.sdc``
     - The same data path reads +47.20 ps in ``sta``, and +47.17 ps in both models of
       the layout tool. The tile's port paths were not read.
   * - flat top, the worst path forced with ``-through`` on each pin
     - -63.95 ps together, +47.17 ps one by one. In copy 1 the worst path between the
       same two registers reads +45.70 ps in both models.
   * - ``report_dcalc``, ``report_constant`` and ``report_arrival`` on the path's
       cells in copies 0, 1 and 8
     - See below.
   * - the worst path to each of the 15 endpoints that fail in the together model,
       forced edge by edge in the other model
     - See the last section.

The check's own run reads -71.1 and +7.6 ps because it uses the flow's extraction
(``final/final.spef``) and netlists written from the DEF. Sign-off's extraction moves the
top's worst path to a different port path at +2.7 ps, which still meets.

The worst path arc by arc
-------------------------

Start ``u_forward_multiply_r.u_im_re.low[8]`` (clock to QN 78.1 ps in every run), end
``u_forward_multiply_r.product[23]``, both in copy 0. Delays in ps. The ``sta`` column
comes from the tile alone, which holds the same cells and parasitics, so its arcs can be
set beside the flat ones. The last column is the latest arrival of the path input minus
the latest arrival of any other input of that gate, both in the together model; a
positive gap means that the other inputs had settled when the path input switched.

========================  ====================  =======  ========  ========  ======
arc (copy 0)              cell                  sta      one by    together  gap
                                                         one
========================  ====================  =======  ========  ========  ======
``_44479_`` CI to CON     FAx1_ASAP7_75t_L      25.96    25.97     31.69     2.2
``_44479_`` CON to SN     FAx1_ASAP7_75t_L      21.01    21.01     21.35     2.2
``_44480_`` A to Y        INVx1_ASAP7_75t_SL    14.67    14.67     14.70
``_44481_`` CI to CON     FAx1_ASAP7_75t_L      42.33    42.33     46.71     8.7
``_44481_`` CON to SN     FAx1_ASAP7_75t_L      26.23    26.23     26.23     8.7
``_44498_`` B2 to Y       AO32x1_ASAP7_75t_SL   39.23    39.23     51.14     -2.5
``_44499_`` A1 to Y       OAI22x1_ASAP7_75t_L   19.85    19.86     22.36     -18.1
``_44506_`` CI to CON     FAx1_ASAP7_75t_L      25.61    25.61     35.80     45.0
``_44507_`` A to Y        INVx1_ASAP7_75t_SL    18.72    18.72     19.09
``_44515_`` CI to CON     FAx1_ASAP7_75t_L      29.55    29.55     39.93     86.3
``_44525_`` A to Y        MAJx2_ASAP7_75t_SL    36.18    36.18     45.11     87.1
``_44535_`` A to Y        MAJx2_ASAP7_75t_SL    31.45    31.45     43.38     134.1
``_44564_`` B to Y        NAND2x1_ASAP7_75t_SL  15.39    15.40     15.59     62.1
``_44573_`` A1 to Y       AO21x1_ASAP7_75t_SL   21.85    21.86     33.12     67.9
``_44576_`` CI to CON     FAx1_ASAP7_75t_L      27.42    27.43     27.83     171.7
``_44584_`` A to Y        MAJx2_ASAP7_75t_SL    36.67    36.67     49.15     259.7
``_44585_`` CI to CON     FAx1_ASAP7_75t_SL     29.02    29.02     42.91     331.3
``_44586_`` B to Y        XNOR2x1_ASAP7_75t_L   31.05    31.05     36.87     334.3
clock pin to D                                  572.37   572.42    683.17
setup slack                                     +47.20   +47.17    -63.95
========================  ====================  =======  ========  ========  ======

``sta`` and the one-by-one model agree to 0.01 ps on every arc, and wire delays are the
same in all three columns. The together model differs only on the cell arcs, by 111.1 ps
in all, of which 0.4 ps is a larger setup time from the slower slew at D.

Liberty arcs involved
---------------------

The SS NLDM files of these cells carry single-input tables only. Each arc of a
multi-input cell comes with ``when`` conditions that hold the other inputs at fixed
values, for example ``MAJx2_ASAP7_75t_SL`` A to Y has one arc with ``B * !C``, one with
``!B * C`` and one without a condition, and ``AO32x1_ASAP7_75t_SL`` B2 to Y has six
conditional arcs and a default one. ``FAx1`` also has arcs from its CON output to SN
(``combinational_rise`` and ``combinational_fall`` with conditions), which both timers
use the same way. No file has tables or derates for several inputs switching at once.

``report_dcalc`` shows the same table lookup in both models (for ``_44525_`` A falling
to Y falling, 34.64 ps at 58.15 ps input slew and 1.64 fF). In the together model the
layout tool then adds a term of its own (8.1 ps on that arc, 2.1 to 13.1 ps on the
others). That term has no source in the Liberty.

Why copies 0 and 8
------------------

The copies differ only in their tied ``cfg_lane`` inputs (copy 0 ties all four low, copy
8 ties bit 3 high). The lane is registered in the tile's control block before it reaches
the twiddle stage, and ``report_constant`` gives X on the ``u_control.lane`` registers,
the ``u_forward_twiddle`` angle, quadrant and twiddle registers, and every pin of the
gates on the path, in copies 0, 1 and 8. The arrival windows at those gates agree between
copies 0 and 1 to within 2 ps. So the parasitics, the loads and the timing of these
gates are the same in every copy. Even so, the extra term appears on these gates in
copy 0, on the first of them in copy 8, and on none in copy 1. The other copies were not
probed, and none of them has a failing path in that model. The tool's reports do not say how it chooses those
gates. Following the lane constants through the registers would fit, since lane 0 makes
the twiddle constant, but we have not confirmed it.

Which model is right
--------------------

Inputs that switch together change a gate's delay only while they are in transition at
the same time. For the nine arcs from ``_44515_`` on, every other input of the gate has
its latest arrival 62 to 334 ps before the path input, more than the path input's slew
(19 to 82 ps). Those inputs are steady when the path input switches, which is the
condition that the Liberty's ``when`` arcs were characterized under, so the
one-by-one delay is the physical one. These arcs carry 75.3 ps of the extra 111.1 ps.

The first five gates (``_44479_`` to ``_44506_``) are fed from registers of the same
clock edge through at most two cells, and there the windows of other inputs reach the
path input (gaps of -18 to +45 ps against slews of 21 to 48 ps). Simultaneous switching
is possible at these gates in principle. It would be just as possible in every copy and
in the tile alone, though, and neither timer has data for it. If we grant the layout
tool's full term on these five gates, the path keeps +11.3 ps.

All failing endpoints
---------------------

In the together model, 15 endpoints fail (seven in copy 0, eight in copy 8, from -63.95 to
-0.07 ps). For the worst path to each one, we forced the same pins and edges in the
one-by-one model (+31.8 to +78.5 ps) and repeated the gap test. Dropping the term only
where every other input settles at least one input slew before the path input, and
keeping it everywhere else, leaves every one of the 15 paths positive. The lowest are
``product[7]`` of copy 0 at +0.5 ps (40.3 ps of the term on four gates right after the
registers), ``product[11]`` at +4.5 ps and ``product[23]`` at +11.3 ps.

Conclusion and limits
---------------------

The together model's -71.1 ps is pessimism in the layout tool's own model, not a timing
fault. The judged one-by-one figure stays the check's figure, and the together figure
may still be reported beside it. Nothing is to be fixed in the RTL or the layout.

The following were not done:

* OpenSTA could not time the flat top (see above), so sign-off's timer was compared on
  the tile alone, where the path's cells and parasitics are the same.
* Only the worst path to each failing endpoint was bounded. The together model has at
  least 448 failing paths (over 200 to ``product[22]`` alone). A pass over all of them
  was stopped by its 25-minute time-out before its arrival report was written.
* The delay of a gate whose inputs really do switch at once, at the five gates after the
  registers, is modelled by neither timer. No circuit simulation of these cells was run,
  so the bound above rests on the layout tool's own term for those gates.
