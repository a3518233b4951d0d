=============
Design review
=============

The plan of the canceller was reviewed before any design work by working
concrete cases through it: area and pins against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the design's own hazards. Every row below is a fault shown with a failing
case, with the fix that the plan took and the test or flow step that covers
it. Rows R15 to R18 came up later, when the specification was written from
the plan, and rows R19 to R25 in the first synthesis, layout and sign-off
runs, and rows R26 to R31 in the closure toward the command's release
bars. A second reading of the plan against the requirements, in which
nothing was run, raised the cases of R15 to R18 again under sharper
conditions. Each got a directed bench case, run on the design as it stood,
and the design passed every one, so none of them changed the RTL. Their
cases are in the rows' last column.

Severity is high where the fault gives wrong results, loses data or hangs
a port, and medium where it misses a target or a budget without harming
the function. Under "covered by", *pending* means that the check does not
exist yet or has not run on the design. The model checks marked as passed
were run on commit 2895486 (37 model tests, and the schedule model's own
run, which reported no port conflict over the hyperperiod, 96 cycles a pair
and a pass latency of 99 cycles). The schedule model gives the same on
commit 59e1ad5. The bench's twelve runs pass on the present RTL in the
tile's whole sign-off run tile-0be3791, with the same two figures.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The ``rx`` macros are single-port. With a forward frame at ``F``, the
       received value of row ``k2`` was read at ``F+15+k2`` and the cleaned
       row written at ``F+26+k2``, so in pass 3 position 0 wrote rows 6 and
       7 in cycles 96 and 97 while position 1 read rows 1 and 2.
     - high
     - Fixed without the planned write buffer. At the tile's result
       latency the cleaned rows land at ``t`` = 93 to 99, in free ``rx``
       cycles between the position's own reads and the next position's.
       If the latency grew, the schedule model would place a buffer and
       report its depth.
     - Port check of the schedule model over the 384-cycle hyperperiod and
       a long run with traffic, write-buffer depth 0: passed. Bench run
       workload: passed.
   * - R2
     - Counted with registered butterflies, two-stage multipliers and two
       dependent multiplies in the mixer, the steps of a pass took 9 to 10
       of the 12 spare cycles that the 64-cycle frame distance was said to
       leave. The alternative of 80 cycles puts the pass latency past 112.
     - high
     - Radix-2^2 serial pipeline and networks, with one general twiddle
       multiplier and one rank of constant twiddles. The recounted cycle
       table keeps the 64-cycle distance, and the spare cycles only pad the
       12-bit squarer output.
     - Schedule model's pass latency from the package latencies (99 against
       the table's 99): passed. Bench figure ``pass_latency_cycles`` from
       run workload, 99: passed.
   * - R3
     - A 16-entry reorder buffer indexed by column loses samples. Sample 3
       of frame ``f`` is written at ``16f+3`` and read at ``16f+21``, but
       frame ``f+1`` writes its sample 3 at ``16f+19``.
     - high
     - The buffer is addressed so that back-to-back frames never overwrite
       a sample that has not been read (about ten live entries).
     - Bench run workload with eight pairs in flight against the model:
       passed. Mutants in sign-off: 29 of 30 and 18 of 20 in control logic
       in run tile-0be3791, over the 85% and 70% required: passed.
   * - R4
     - With one transform datapath a tile, the second sideband's inverse
       frame comes 16 cycles after the first and the forward frames wait
       for it, so the pass latency goes past 112.
     - medium
     - Built only at ``TRANSFORM_DATAPATHS`` = 2. The specification's
       section Sizing gives the reason (about 115 cycles at 1, and half the
       throughput).
     - Specification, Sizing: written. First synthesis at two datapaths,
       24,966 cells a tile (run tile-c01276b): done.
   * - R5
     - A synchronous reset does not reach flops behind a closed clock gate.
       During reset the sequencer holds every frame enable low, so gated
       valid flags and reorder pointers keep their power-up value, and a
       stale valid can write a spurious decision row.
     - high
     - The local reset forces every clock gate open. The minimum reset
       length covers the synchronizer, the reset pipeline and one more
       cycle, the strip and all tiles leave reset in the same cycle, and
       ``in_ready`` stays low until then.
     - Four-state reset check of the own checks (Onaga-SSBI own checks,
       section Results) on the RTL and both synthesized netlists, no
       unknown control output: passed. Bench runs reset_clk and
       reset_both at the minimum length: passed. Gate-level runs from an
       all-ones start: passed in runs tile-23ab2d9 and top-40a9a80 (R24).
   * - R6
     - The two resets were not coupled across the APB crossing. After
       ``rst_n`` alone the ``clk``-side leakage and beat shift went back to
       their defaults while APB still read the programmed values, an access
       during a long ``clk`` reset hung ``apb_pready``, and a toggle
       handshake took the reset for a completion.
     - high
     - Either reset clears both halves of the handshake. A flag that the
       ``clk`` domain is out of reset is synchronized into ``pclk``, and
       while it is low ``clk``-side accesses end at once with
       ``apb_pslverr``. The registers are sent across again when it rises.
     - Bench runs reset_clk, reset_apb and reset_both, each with an APB
       access during the reset and in the first cycle after it, and
       read-back checks: passed.
   * - R7
     - A configuration write landed on an unpredictable sample. A new
       leakage value crosses in two or three ``clk`` edges while the mixer
       runs, so one sample of a frame could use either value, and a bank
       change between a pass's channel and equalizer reads mixed the
       banks.
     - high
     - Each position latches leakage, beat shift and bank when it takes a
       pair. Only a bank that is neither selected nor in use can be
       written. A pair that starts within the crossing window may use
       either value, and the interface document says so.
     - Bench run apb_traffic, with the model taking either value for a
       pair at the boundary: passed.
   * - R8
     - The ports carried no pair boundary. After a reset that the
       neighbours do not share, a beat from the middle of a pair was taken
       as beat 0 and every later pair came out lane-scrambled.
     - high
     - ``in_first`` and ``out_first`` mark beat 0 of a pair. After a reset
       the input drops beats until ``in_first``.
     - Bench run midpair, checking the next whole pair: passed.
   * - R9
     - The squarer output wrapped. A saturated mixer output reaches
       ``|m|^2 = 2^23``, so any beat shift below 13 wraps on peaks (about
       0.4 wraps a pair at shift 5), and each wrap adds about 16 LSB to
       every bin after the forward transform.
     - high
     - The mixer stage also clamps the shifted square to 0 to 2047, the
       model defines the clamp, and ``SHIFT`` takes only 0 to 13.
     - Model unit tests of the mixer and squarer clamps: passed. Bench run
       peaks, whose vectors reach both clamps (the generator checks that):
       passed. Tile branch coverage, squarer saturation included, 100% in
       run tile-0be3791: passed.
   * - R10
     - The tile's units did not fit 17,000 cells or 44 x 80 um. Counting 36
       general multipliers, delay lines, reorder buffers and the port and
       stage registers gave 20,000 to 22,000 cells and about 4,700 um2 of
       core at 66%.
     - medium
     - The tile was planned at 52 x 92 um. The outline follows the first
       synthesis, 24,966 cells, and is 60.48 x 96.39 um, which keeps the
       die at 530.9 x 333.4 um (1.59:1).
     - First synthesis count and the tile's utilization in the layout
       check, 66.4% at the floorplan (run tile-c01276b): passed.
   * - R11
     - Horizontal routing across the strip's center overflowed. With the
       macros blocking M1 to M4 the center cut had about 2,000 usable
       tracks for about 3,000 wires (1,536 of the four-column network rank
       and the memory buses to the far half).
     - high
     - Every ``rx`` and ``tap`` word serves one half of the strip, so no
       memory read bus crosses the center. The plan's 100 um strip still
       overflowed, over the memory row rather than at the center, with
       11.8% of the die above routable capacity (run top-w1). The strip is
       now 130 um tall.
     - Global route of the top at 130 um (run top-cd18bde): 4.1% of the
       die above routable capacity and the densest gcell at 123%.
       Detailed routing of the top with no violation and sign-off's routing
       and DRC checks in run top-a75aa78: passed.
   * - R12
     - The top's own logic exceeded 35,000 cells. Four networks, the tap
       staging, the SRAM read registers and the hold buffers on the SRAM
       inputs came to about 40,000 before the sequencer and APB block.
     - medium
     - The top is planned at 45,000 cells, the unused 64 bits of each SRAM
       word are tied off, and the SRAM clocks hang on the register tree.
     - First synthesis count, 61,911 cells (run top-cd18bde) and 63,137
       with the timing registers of R20 (commit 4f939a2), under the limit
       of 70,000: done. 68,194 cells at the synthesis of run top-a75aa78:
       passed. The hold-buffer count after the clock tree was not taken.
   * - R13
     - A 2.0% share of static drop at the top failed at the plan's power
       density. At 2 to 4 W/mm2 with 50 um between bumps the top's drop was
       estimated at 1.6 to 3.3%.
     - high
     - Bumps at most 40 um apart for each rail, given as sources on the
       straps, and the split moved to 0.3% in the tile and 2.2% at the top.
     - Sign-off IR analysis at full load, tile 0.200% (run tile-0be3791)
       and top 1.009% (run top-a75aa78), and the own check of the sum,
       1.209%: passed.
   * - R14
     - The decision register files had no room at the strip's east end,
       because eight macro columns and their pin gaps fill its length.
     - medium
     - Both register files stand back to back in the center gap, which
       also suits their all-lane words.
     - Floorplan check of macro placement and keep-outs on the placed top
       (run top-cd18bde): passed.
   * - R15
     - An ``rst_n`` pulse of the minimum length could fall between two
       ``pclk`` edges. The ``clk`` half of the APB handshake would then be
       cleared without the ``pclk`` half seeing it, so an access could hang
       or the configuration would not be sent again.
     - high
     - Each reset is also carried into the other domain by two flops of
       that domain's clock, the first cleared by the pin (R35), and the
       specification's section Reset behaviour gives the minimum length of
       each reset.
     - Bench runs reset_clk, reset_apb and reset_both at the minimum
       length, alone and together, in each cycle of a transfer between the
       clocks: passed. Bench run reset_short at the specified 10 ns
       ``pclk``, with fifteen tap writes each cut by a 7-cycle ``rst_n``
       that no ``pclk`` edge falls into, and two such pulses with no access
       open; each write ends within three ``pclk`` periods, with
       ``apb_pslverr`` or, where the ``pclk`` half had already taken the
       acknowledge, with OKAY and the word in the table, and ``STATUS[0]``
       returns: passed.
   * - R16
     - After ``rst_n`` alone the ``clk``-domain copies of the registers
       hold their reset values, and the first pair could run all three
       passes on them before the programmed values arrive.
     - high
     - ``in_ready`` stays low until the registers have been sent again and
       received in the ``clk`` domain. Input also waits from the fourth
       ``clk`` edge after ``presetn`` falls until the bundle is back.
     - Bench runs reset_clk and reset_apb, checking ``in_ready`` and the
       first pair after the reset against the model: passed. Bench run
       reset_short, with a pair waiting at the input after ``rst_n`` alone
       at five ``pclk`` phases and only the programmed values accepted for
       it: passed. A pair let in early would still be taken after the
       bundle lands, so the case is seen through the rule that ``in_ready``
       stays low for five ``pclk`` periods, not through the pair's values
       (doc/verification.rst).
   * - R17
     - The rules for tap writes conflicted when the selected bank and the
       bank in use by pairs in flight differ, for example just after a
       ``BANK`` write.
     - high
     - A bank is busy while it is selected or latched by a pair that has
       not finished its third pass. Busy is decided in the ``clk`` domain,
       every tap write to a busy bank gets ``apb_pslverr``, and ``BUSY``
       shows both banks.
     - Bench run apb_traffic, with tap writes to the selected, the
       latched and the free bank, and ``BUSY`` reading 3 in the access
       right after a bank switch and a refused write to the old bank:
       passed. Bench run idle, where right after reset a write to the
       selected bank 0 is refused, one to bank 1 is taken and ``BUSY``
       reads 1: passed.
   * - R18
     - An ``in_first`` in the middle of a pair could shift the beat count
       and misalign every later pair.
     - high
     - An accepted ``in_first`` always starts a new pair. The partial pair
       is discarded and its buffer reused, and ``out_first`` marks beat 0
       of every pair that leaves.
     - Bench run midpair, with partial pairs of every length from 1 to 13
       beats: passed. Bench run output_cut, with an output pair cut by
       ``rst_n`` after each of 1 to 13 beats and the next pair leaving
       whole from ``out_first``: passed. The output rule is stated in the
       interface document, section Output stream.
   * - R19
     - In the first placement of the top (run top-w1) the ``rx`` macros
       stood under the outer columns. The output stage at the east end
       reads both ``rx`` halves, so its read data crossed the whole die,
       the placer pulled the output registers away from the pins, and the
       path to ``out_data`` missed setup by 121 ps.
     - medium
     - The ``rx`` macros sit next to the center and the ``tap`` macros at
       the ends of the strip, which halves the longest stream distance.
     - Global route of run top-cd18bde, output path at -67 ps: improved,
       and the rest is R20.
   * - R20
     - At the global route of run top-cd18bde three paths of the strip
       still missed setup, the tap read from the end macros to the APB
       block at the center (-69 ps), the output register to the
       ``out_data`` pins (-67 ps) and the input framing (-57 ps).
     - medium
     - The APB tap word is registered at each end of the strip, the output
       beats leave from a register fed only by the beat registers, and each
       input beat is registered at the west pins and framed in the next
       cycle.
     - Synthesis of commit 4f939a2: done. Sign-off timing of the top in
       run top-40a9a80, setup +9.3 ps at SS: passed.
   * - R21
     - At the same global route a network's output register to a far tile
       column missed setup by 66 ps.
     - medium
     - No RTL change. The layout's timing repair closed it.
     - Top's sign-off timing in run top-40a9a80: passed.
   * - R22
     - The layout repaired the scan enable's setup paths at 680 ps,
       although ``scan_en`` moves only in the shift mode at 10 ns, and
       they showed at -195 ps into every tile (run top-w1).
     - medium
     - The layout no longer repairs them. The functional mode holds
       ``scan_en`` low, and the shift mode leaves it free, so sign-off
       times its setup and hold against the 10 ns shift clock at SS and FF
       at both levels. Until commit e4e1b11 the shift mode held it high and
       no mode timed it.
     - Own check check-scan-enable at both levels, and sign-off's shift
       mode in runs tile-0130aeb and top-0130aeb (README).
   * - R23
     - The floorplan check found the second decision register file 0.2 um
       off the site grid.
     - medium
     - The floorplan script snaps it to the grid.
     - Floorplan check of run top-cd18bde: passed.
   * - R24
     - The tile's gate-level workload run fails from an all-ones start, on
       the synthesized and the routed netlist, with an output beat without
       ``out_first`` outside a pair. It passes from three random starts and
       on the RTL, so a register without reset reaches the output framing.
     - high
     - The failure does not reproduce. The tile of commit 99af7f8, where it
       was recorded, rebuilt from that commit and simulated by the sign-off
       command of today (version 1.6d), passes all 20 gate-level runs from
       three random starts and from all ones, and so do commits d7f1c85 and
       ab73650, the first two RTL changes after it. The change that removed
       it therefore lies outside the repository's sources, most likely in
       the installed tools, whose versions that run did not record.
     - Gate-level runs of the sign-off, three random starts and all ones,
       in runs tile-0be3791, top-a75aa78, tile-23ab2d9 and top-40a9a80, and
       on the rebuilt tiles of commits 99af7f8, d7f1c85 and ab73650 (gate
       simulation only): passed.
   * - R25
     - Bit 11 of the tile's ``xf_out_l`` and ``xf_out_r`` is always 0,
       because the squarer clamps to 0 to 2047, and the structure check
       flagged the constant outputs.
     - medium
     - The tile's design description allows the two constant bits with
       that reason.
     - Structure check of the tile's sign-off in run tile-0be3791:
       passed.
   * - R26
     - At the command's release bars only a level's main bench counts, and
       the tile's main bench was the top-level one. It caught 25 of 30 and
       6 of 20 of the tile's mutants (run tile-release-23ab2d9), because
       the survivors open tile clock gates and change tile pins only in
       cycles that the strip does not read.
     - medium
     - The tile has a main bench of its own at its pins, with vectors from
       the reference model (the top's workload as lane 13 sees it, idle,
       resets, peaks and six random runs), which judges every output in
       every cycle. Alone it catches 26 of 30 and 10 of 20. The fourteen
       control survivors are listed in the verification document, each
       with the reason that no test at the tile's pins sees it. The
       control bar of 14 stays unmet at a release.
     - Mutants-only run mutants-tile-main-cc55360 and the release run
       tile-release-f971b51: control draw missed (10 of 20).
   * - R27
     - The top's control draw was caught at exactly its bar of 14 of 20,
       with no margin against a redraw.
     - medium
     - No new test. Each of the six survivors is listed in the
       verification document with the reason, from a reading of the RTL,
       that no test at the top's pins sees it. Only one reason covers
       every input sequence, and none was proved.
     - Mutants run of the top bench at commit 2c06726 and run
       top-f971b51: 14 of 20, at the bar. Listed as a weakness.
   * - R28
     - The top bench's twelve runs took 29.9 s alone and 37.4 s in a whole
       run, against a budget of 40 s that gate simulation and mutants
       multiply.
     - medium
     - Tap banks load with ``pclk`` just slower than ``clk``, reset_short
       writes only the words that its resets cut, and the quiet check
       stays only at the end of a run. Simulated time fell from 165 to
       112 us with every check kept.
     - Bench-only runs: 29.0 s to 22.3 s. In the whole run top-f971b51,
       under load, 24.6 s: passed.
   * - R29
     - The flow's final timing differed from sign-off's on the same layout
       (top hold at FF 9.9 ps against 7.0), and the routed-layout repair
       aimed 10 ps high to cover it.
     - medium
     - The final stage extracts as sign-off does, with each cut layer's
       resistance, and times each corner in a session of its own with the
       SPEF read before the SDC. Its figures equal sign-off's to 0.1 ps on
       both levels. The repair rounds still extract with the router, so
       their margins (9 ps setup, 8 ps hold) are derived from the measured
       gap in the specification, section Timing margins.
     - runs/flow_corners.rst, and the final stages of run top-f971b51
       against its sign-off figures.
   * - R30
     - The layout tool's timer read -71.1 ps of setup at SS in the forward
       multiplier of tile copies 0 and 8 in the flat top, sign-off's timer
       +7.6 ps.
     - medium
     - Not a timing fault. The difference is the layout tool's own term
       for inputs that switch together, which the cells' Liberty does not
       describe. 75 of its 111 ps on the worst path lie on gates whose
       other inputs settle 62 to 334 ps earlier, and with the full term
       kept on the five gates right after the registers every failing
       endpoint keeps at least +0.5 ps.
     - runs/flat_reading.rst and the own checks document, section on flat
       timing (arc-by-arc reading; no circuit simulation).
   * - R31
     - The plan's clock trunk was not built, and the specification still
       described it.
     - low
     - The clock plan now describes the tree as built, with the insertion
       and skew budget against the flat figures (450.7 ps and 110.7 ps
       against 650 and 120 on the layout of f971b51). A trunk could remove
       at most the 8 ps between tile pins.
     - Specification, section Clock plan, and the own flat clock check.

   * - R32
     - The top's M9 power straps, which are its ``VDD`` and ``VSS`` pins,
       reached 9 nm past its north and south edges in the LEF and the GDS,
       and the hand-off had no check of its shapes against the outline.
     - medium
     - The floorplan cuts each strap and pin shape of the pin layer back to
       the die after the grid is built (commit ab52a55), and ``make
       handoff-check`` now compares every LEF shape and the GDS of each
       level with its outline. The top's LEF lies inside. Its GDS still
       reaches up to 23 nm past the north and south edges on 13 layers, and
       the tile's at its north edge, because rows run up to those edges. A
       floorplan without the edge rows (commit b925f4d) left the top 157 ps
       short of setup and was taken back, so this stays open.
     - ``make handoff-check`` in run handoff-ce7651b: the top's LEF passes,
       the GDS of both levels and the tile's LEF fail (listed).
   * - R33
     - The tile's timing views for the top came from the router's
       extraction, whose clock-to-output reads 1 to 4 ps slower at FF than
       sign-off's parasitics, so the top's hold at the tile outputs could
       read better than it is.
     - medium
     - Timed on the top of f971b51, the paths from the tile outputs keep
       +16.3 ps of hold at FF with these views and +16.8 ps with views from
       the final stage's parasitics, so no miss was hidden. Views from the
       final stage's parasitics (commit 7982abe) changed the top's clock tree
       enough to fail sign-off's port register skew (57.4 ps against 34) and
       clock slew, and were taken back. The flat own check, which reads each
       tile copy's own SPEF, stays the check of the tile outputs' hold.
     - runs/release_ce7651b.rst (attempts taken back); flat timing own
       check on the layouts of ce7651b.
   * - R34
     - The top's closure depends on where the placer puts the input beat
       registers' loads in the far half of the strip. Each of the two
       changes above moved that placement, and with it setup or the clock
       tree, by tens of ps.
     - medium
     - No fix in this release. Listed as a weakness in the README.
     - Runs of 7982abe and b925f4d in runs/release_ce7651b.rst.

   * - R35
     - ``clk_rst_in_pclk_n`` fell with ``rst_n`` and cleared the ``pclk``
       half's synchronizers and handshake state between ``pclk`` edges.
       ``pready_q``, ``pslverr_q``, ``prdata_q`` and the gate of
       ``prdata_q`` sample functions of those flags, so a clear that landed
       within the spread of their sampling instants could complete a
       ``BUSY``, ``LATENCY`` or ``TAP`` read with OKAY and wrong data. The
       ``clk`` half had the same pattern with ``presetn``. Zero-delay
       simulation cannot show it, and sign-off's crossing check does not
       judge reset-domain crossings.
     - high
     - Each crossing ends in one flop of the destination clock (commit
       26f280f), so each half is cleared and released on its own clock's
       edges. A waiting access now ends one ``pclk`` edge later, as the
       specification's Reset behaviour gives. That flop samples the
       crossing's first stage (commit 254ff10), so the release comes on
       the second edge after the pin rises, as in the own domain.
     - Own check check-reset-domains-bic_top: fails on the netlist of the
       old reset control (68 cells in 30 registers), passes on the new.
       Top bench runs reset_clk and reset_short: passed. The reset_short
       run's ``STATUS`` read on ``pclk`` edge 9 after ``rst_n`` alone
       returned 0 with the crossing of commit 26f280f and returns 1 with
       that of commit 254ff10.
   * - R36
     - The APB crossing bounds named whole registers, so with ``scan_en``
       free in the shift mode they also bounded ``scan_en`` at the SE pins
       of ``prdata_q`` and ``pslverr_q`` to 680 ps (-716.2 ps at SS) and
       dropped its hold check there.
     - medium
     - The bounds end at the registers' D pins (commit 7c6cdc4).
     - Own check check-scan-enable-bic_top, and sign-off's shift mode in
       runs top-7c6cdc4, top-e7a2341 and top-0130aeb.
   * - R37
     - The step that takes late registers one level up the tree moved every
       late register onto the net above its leaf. On the top of commit
       254ff10, whose tree clocked the input, output and APB logic late,
       that put 229 registers on one net, and the loaded buffers clocked
       port registers up to 91.7 ps after the mean (limit 34 ps).
     - high
     - Mostly late leaves that hold a port register move whole by their
       buffer, and single registers move onto a net only until it carries
       six, counting those it already has, and only where its slew at the
       leaf buffer is at most 40 ps at SS (commits 530ecac, ab035c8). Moving
       every mostly late leaf whole cost setup in the tree stage and loaded
       the net above the leaves in the routed repair, so it was not kept.
       The late branches themselves are mended first: a branch more than
       25 ps late loses the first buffer of a pair a few um apart, which
       the builder had strung to pad it (commit ab035c8); on the netlist of
       254ff10 that took six buffers out and left no register over 30 ps
       after the mean. The final stage reports the clock slew at TT and the
       CI fails a level over 60 ps (commit fb4f842). On the layout of aa6b500 sign-off reads 35.2 ps of clock slew at TT and port registers within 27.3 ps of the mean, and the flat check reads 115.6 ps of skew. Closed.
     - Sign-off's clock check in runs top-0130aeb (clock slew failed) and
       top-bf1e7eb and top-8967ffe (passed: slew 35.2 ps, port register skew 20.9 and 27.3 ps at SS); own flat check
       on the layouts of 0130aeb (skew 139.8 ps, failed), bf1e7eb (113.5 ps) and aa6b500 (115.6 ps).

   * - R38
     - The ``in_ready`` register sat with the input framing counters in
       the middle of the strip, 263 um from its west pin, so its port path
       took some 250 ps of buffers against the 320 ps that its budget and
       the uncertainty leave; its next state comes from those counters, the
       output stage's pointer beside them and ``in_valid`` at the west
       pins. Once the mended tree no longer raised its clock, the own flat
       check read the port at -29.3 ps at SS (layouts of bf1e7eb).
     - medium
     - Closed. The routed repair moves the register 62.9 um toward its pin
       with its exclusive next-state logic near it, takes out the buffers
       of its connections for its rounds to buffer them again, clocks it
       from a leaf near its new place and gives the port 12 ps more setup
       margin in the rounds (commit aa6b500). On that layout the flat check
       reads setup +12.1 ps at SS, on a register path, with the port
       above +16.1 ps; sign-off reads the port at +58.3 ps at SS. The register's
       leaf comes 27 ps after the mean, and the net above it is too slewed
       for a raise; sign-off reads the port registers within 27.3 ps of
       the mean at SS, against 34 ps.
     - Own flat check on the layouts of aa6b500; run top-8967ffe; trials
       in runs/signoff_aa6b500.rst.

Changes to the architecture get the same review, and their findings are
added to this table.
