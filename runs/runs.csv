run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
tile-c01276b,bic_tile,synth,-71.1,-15643,,,,3524,24966,ideal clocks and fan-out wires before repair; the synthesis estimate of the layout meets 680 ps
tile-c01276b,bic_tile,place,0.0,0.0,0.7,,,3976,26278,slow corner with scan flops and clock gates; ideal clocks; worst slack +21.1 ps
tile-c01276b,bic_tile,route_global,0.0,0.0,,0,,3976,26278,densest gcell 85% of routable capacity
top-w1,bic_top,place,-77.4,-14026,,,,120846,,working tree after c01276b; strip 100 um; rx macros at the stream ends; scan_en setup repaired at 680 ps
top-w1,bic_top,route_global,-162.8,-44729,,63,,120846,,11.8% of the die above 100% of routable capacity; densest gcell 153%
tile-cd18bde,bic_tile,synth,-71.1,-15643,,,,3524,24966,ideal clocks and fan-out wires before repair
tile-cd18bde,bic_tile,place,0.0,0.0,0.5,,,3960,26367,tile 60.48 x 96.39 um; worst slack +19.3 ps; SLVT 13.8%
tile-cd18bde,bic_tile,route_global,0.0,0.0,,0,,3960,26367,densest gcell 93%
top-cd18bde,bic_top,synth,-104.1,-37612,,,,85328,61911,tiles and memories as blocks; ideal clocks and fan-out wires
top-cd18bde,bic_top,place,-44.0,-1524,,,,121741,104923,strip 130 um; rx macros next to the center; die 530.9 x 333.4 um; SLVT 15.9%
top-cd18bde,bic_top,route_global,-69.1,-2675,,3,,121741,104923,4.1% of the die above 100% of routable capacity; densest gcell 123%
tile-02c430e,bic_tile,cts,0.0,0.0,12.0,,,4061,,tree 139 SLVT buffers; latency 170.7-178.6 ps at placement; 692 hold buffers at 12 ps margin; worst setup +12.2 ps
tile-02c430e,bic_tile,route,0.0,0.0,12.0,0,0,4058,,global route clean after 25 first-pass edges; 104 more hold buffers; detailed route 6 iterations; 108482 um wire
tile-02c430e,bic_tile,final,0.0,0.0,9.0,0,0,4027,27217,extracted; worst setup +9.9 ps; signoff setup +13.2 ps SS and hold +7.2 ps FF; mean clock arrival 156.9 ps SS; skew 9.3 ps
tile-02c430e,bic_tile,signoff,0.0,0.0,7.2,,0,4027,27217,timing layout drc lvs equiv pass; fails structure coverage gatesim mutants record (pending); ir 0.22%; 2.23 mW; 20 min 51 s
top-753a600,bic_top,place,-28.3,-737,,,,,,strip RTL fixes of 19e4a46 to 4f939a2; macros on the M4/M5 pitch
top-753a600,bic_top,cts,-84.2,-28054,1.7,,,123673,,tree from the clk pin balances the tiles' Liberty latency; 245.8-400.7 ps at pins; 19392 hold buffers at the memory inputs
top-753a600,bic_top,route,-84.3,,1.5,5,6830,,,global route 5 edges over; detailed route stops at 6830 violations at the tiles' M5 pins (M6 shorts inside the abstract)
top-fa359e2,bic_top,route,-62.3,,0.9,0,9228,,,macros on the row and M4 grid; tile abstract cleared 0.06 um round its pins; 14346 hold buffers
top-4555267,bic_top,final,-60.4,,2.5,0,0,,,abstract cleared 0.08 um: no router violation; memory clock buffers four levels up; chains end on strip flops; ECO stage
top-945379d,bic_top,final,-8.3,-9.6,4.4,0,0,,,"network and sequencer RTL, derated synthesis estimate, port bands; sign-off read -15.1 ps setup and +3.6 ps hold"
top-97d219e,bic_top,final,18.1,0,6.3,0,0,,,west band 40 um; ECO aims 12 ps above the clock; result not repeated after the packed arrays resynthesized
top-e875acd,bic_top,final,-32.4,-2588,1.2,0,0,125531,,"packed arrays, memory clocks three levels up, load strobe in the east band, tap read select over two cycles"
tile-e875acd,bic_tile,signoff,13.2,0,7.2,,0,4027,27217,whole run: 24 pass; mutants control 10 of 20 open; coverage 100% lines and branches
top-w2c,bic_top,final,-3.3,-3.3,4.5,0,0,,,working tree after af4d1d6: output gate enable on registered state and register-file M5 straps; sign-off timing read -8.8 ps setup (2 endpoints) and hold pass
top-w2a,bic_top,final,-0.2,-0.2,5.0,0,0,,,top-w2c with repair's price of period at 20; sign-off timing read -12.7 ps setup (7 endpoints); drop analysis 2.96% VDD and a pass on VSS
top-w2b,bic_top,final,15.9,0,4.0,0,0,,,top-w2a with high repair effort; sign-off timing passed every mode and corner: setup +21.3 ps and hold +4.4 ps; same layout as commit 7ff5bb9
top-w3a,bic_top,final,-134.5,,0.8,0,0,,,top-w2b with a clock gate on each memory clock pin left where the placer put it: 220 ps from gate to pin
top-w3,bic_top,final,12.7,0,2.3,0,0,,,"gates beside the memory pins, buffer one level higher; sign-off timing +12.6 ps setup and +3.0 ps hold; drop 1.31% VDD and 1.14% VSS; power 72.0 mW full load and 5.23 mW idle; same layout as commit 936ac3f"
tile-eb7029a,bic_tile,signoff,13.2,0,7.2,,0,4027,27217,whole run: SIGNOFF PASS; mutants 29 of 30 and control 18 of 20; coverage 100% lines and branches; drop 0.22%
top-936ac3f,bic_top,signoff,12.6,0,3.0,0,0,,,whole run in 141 minutes: 28 checks pass; clocks fails on port register skew 37.1 ps against 34 ps; drop 1.31% VDD and 1.14% VSS; DRC on 368 of 1836 windows passes
top-p1,bic_top,final,-100.3,,1.6,0,0,,,output gate one level higher; design repair on global-route wires took setup from -45 to -563 ps and repair stopped at -165 ps; not committed
top-72c45d2,bic_top,final,16.8,0,2.8,0,0,,,setup repair before design repair on global-route wires (+2.8 ps there); output registers +3 ps and furthest port register +31.1 ps from the mean at SS in the flow's reading
tile-7c82302,bic_tile,signoff,13.2,0,7.2,,0,4027,27217,whole run with the power over the bench's steady stretch: SIGNOFF FAIL on ir only (0.348% VDD and 1.578% VSS against 0.3%); 11.84 mW
tile-3f8a048,bic_tile,final,7.0,0,12.0,0,0,4080,27412,no row along the pin edge and M5/M6 straps at 2.7 um; power and drop run 0.1997% VDD and 0.1787% VSS
tile-0be3791,bic_tile,signoff,16.9,0,4.3,,0,4049,27412,whole run: SIGNOFF PASS; drop 0.200% VDD and 0.179% VSS at 11.94 mW; mutants 29 of 30 and control 18 of 20; coverage 100%
top-timing1,bic_top,signoff,15.7,0,-2.2,,,,,slack and clocks only on the top of commit 3f8a048: hold -2.2 ps at FF on a staging scan link (flow +4.8 ps); port register skew 31.3 ps at SS
top-b651cab,bic_top,final,12.3,0,9.9,0,0,,,routed-layout hold repair aimed 10 ps high; flat spread over both levels 122.5 ps at SS against 120 (own check)
top-a75aa78,bic_top,final,6.5,0,9.9,0,0,127477,,registers over 30 ps late taken one level higher (13); flat spread 102.1 ps and insertion 438.9 ps at SS; furthest port register -26.9 ps in the flow
top-a75aa78,bic_top,signoff,0.6,0,7.0,,0,,153452,whole run: SIGNOFF PASS with tiles at 11.94 mW; port register skew 28.8 ps at SS; drop 1.009% VDD and 0.948% VSS; mutants 29 of 30 and control 14 of 20
top-8efa8b1,bic_top,final,8.0,0,9.9,0,0,,,routed-layout repair ends by taking out 69 of 94 hold buffers on paths within 22 ps of setup that keep 15 ps of hold without them
top-trim,bic_top,signoff,9.3,0,7.0,,,,,slack only on a scratch build with the final DEF of commit 8efa8b1 (same SHA-256): setup SS +9.3 ps (was +0.6) and hold FF +7.0 ps
top-40a9a80,bic_top,signoff,9.3,0,7.0,,0,,153383,whole run: SIGNOFF PASS on the layout of 8efa8b1 and the bank hold bench; mutants 30 of 30 and control 14 of 20; drop 1.009% VDD and 0.948% VSS
tile-23ab2d9,bic_tile,signoff,16.9,0,4.3,,0,,,whole run: SIGNOFF PASS on the layout of 0be3791 with the bank hold bench; every figure of tile-0be3791 repeated
tile-release-23ab2d9,bic_tile,signoff,16.9,0,4.3,,0,,,release run: SIGNOFF FAIL on mutants only: 25 of 30 and 6 of 20 by the top-level bench alone (bars 85% and 70%)
top-release-fbf038b,bic_top,signoff,9.3,0,7.0,,0,,153383,release run: SIGNOFF FAIL on levels only (the tile's release report says FAIL); every check of the top passed at the release bars
tile-f971b51,bic_tile,signoff,16.9,0,4.3,,0,,27412,make signoff from a clean checkout of f971b51: SIGNOFF PASS; tile's own main bench; power 13.77 mW; drop 0.205%; mutants 29 of 30 and 18 of 20 with the extra bench
top-f971b51,bic_top,signoff,6.2,0,4.9,,0,,153275,make signoff from a clean checkout of f971b51: SIGNOFF PASS; repair margins 9/8 ps; power 295.63 mW; drop 1.009%; bench 24.6 s; mutants 30 of 30 and 14 of 20
tile-release-f971b51,bic_tile,signoff,16.9,0,4.3,,0,,27412,make release from a second clean checkout of f971b51: SIGNOFF FAIL on mutants (26 of 30 and 10 of 20 by the main bench alone; bar 14) and on record (figures of the previous committed record)
top-release-f971b51,bic_top,signoff,6.2,0,4.9,,0,,153275,make release from a second clean checkout of f971b51: SIGNOFF FAIL on levels (tile's release report) and record (previous committed record); every other check passed
handoff-f971b51,both,handoff,,,,,,,,make handoff in the checkout of tile-f971b51: 20 views and manifest in 3 min; tree dirty only by the redrawn top picture
tile-release-cbb1e2e,bic_tile,signoff,16.9,0,4.3,,0,,27412,release run after the plain run's record was committed (layout of f971b51 copied into a clean checkout of cbb1e2e): SIGNOFF FAIL on mutants only (control 10 of 20); record passed
top-release-cbb1e2e,bic_top,signoff,6.2,0,4.9,,0,,153275,release run after the plain run's record was committed (layouts of f971b51 in a clean checkout of cbb1e2e): SIGNOFF FAIL on levels only (the tile's release report); record and every other check passed
tile-7982abe,bic_tile,signoff,16.9,0,4.3,,0,,27412,make signoff from a clean checkout of 7982abe (tile views for the top from the final stage's SPEF): SIGNOFF PASS; same tile DEF as f971b51
top-7982abe,bic_top,signoff,7.3,,7.6,,0,,,make signoff of 7982abe: the top built with the new tile views (slacks of the flow's final stage); sign-off stopped after its ir check with clocks failed (port register skew 57.4 ps against 34; clock slew 204 ps at TT against 60); change taken back in ce7651b
top-b925f4d,bic_top,final,-157.0,,3.8,,,,,clean checkout of b925f4d (rows kept off the top's north and south edges): final stage -157.0 ps at SS on u_input.beat_data to low_beat; stopped before sign-off; change taken back in 0220bf3
tile-ce7651b,bic_tile,signoff,16.9,0,4.3,,0,,27412,make signoff from a clean checkout of ce7651b (release 1.1): SIGNOFF PASS; every figure as tile-f971b51
top-ce7651b,bic_top,signoff,6.2,0,4.9,,0,,153275,make signoff from a clean checkout of ce7651b (release 1.1; M9 power pins cut back to the die): SIGNOFF PASS; every figure as top-f971b51; bench 23.6 s
tile-release-ce7651b,bic_tile,signoff,16.9,0,4.3,,0,,27412,make release from a second clean checkout of ce7651b: SIGNOFF FAIL on mutants only (control 10 of 20 by the main bench; bar 14); record passed
top-release-ce7651b,bic_top,signoff,6.2,0,4.9,,0,,153275,make release from a second clean checkout of ce7651b: SIGNOFF FAIL on levels only (the tile's release report); record and every other check passed
handoff-ce7651b,both,handoff,,,,,,,,make handoff (156 s) and make handoff-check (265 s) in the checkout of tile-ce7651b: 20 views; check fails on the top's reset models (36 to 56 ps) and on the GDS of both levels past the outline
top-26f280f,bic_top,final,10.2,0,-2.2,,0,,,new machine; reset crossings through one flop of the destination clock; flow's final timing (sign-off's extraction): hold misses on four in_data paths at FF; not signed off
top-81bf2f9,bic_top,final,10.0,0,1.0,,0,,,streaming inputs get 10 ps more hold margin in the routed repair rounds; flow's final timing; not signed off (the scan enable's crossing bounds were found next)
tile-3f929db,bic_tile,signoff,16.9,0,4.3,,0,,27412,SIGNOFF PASS; same DEF as f971b51; shift mode times scan_en (setup +8643.7 ps at SS); 1364 s with 4 jobs
top-7c6cdc4,bic_top,final,1.3,0,2.6,,0,,,crossing bounds end at D pins; flow's final timing of the signed-off layout
handoff-58afbed,both,handoff,,,,,,,,make handoff (1547 s) and make handoff-check (1182 s) on the layouts of 7c6cdc4: 26 views; SDC per level mode and corner reads alone; check fails on the top's reset models (61 to 142 ps) and the GDS past the outline
top-e7a2341,bic_top,final,4.9,0,2.6,,0,,,routed repair takes 20 late registers one level up the tree on extracted wires (port registers over 20 ps and others over 40 ps after the mean at SS); flow's final timing; make signoff from a clean checkout and an empty build folder; layout of both levels 1188 s
tile-e7a2341,bic_tile,signoff,16.9,0,4.3,,0,,27412,SIGNOFF PASS 27 passed; same DEF as f971b51; make signoff from a clean checkout; 973 s with 6 jobs
top-e7a2341,bic_top,signoff,4.9,0,2.6,,0,,149572,SIGNOFF PASS 29 passed; port register skew 25.8 ps at SS (in_ready) 25.0 at TT 27.7 at FF against 34; clock slew 58.5 ps at TT; 319.33 mW; drop 1.597%; bench runs 31.6 s; 10239 s with 6 jobs beside make handoff and make ci
handoff-e7a2341,both,handoff,,,,,,,,make handoff and make handoff-check on the layouts of e7a2341 beside the top's sign-off: 26 views; all 12 SDC files read alone; 7962 port checks; check fails on the top's reset models (61.1 to 142.2 ps) and the GDS past the outline as before
top-0130aeb,bic_top,final,28.2,0,5.3,,0,,,tree stage moves mostly late leaves with a port register whole (7) and at most six single registers a net (51); routed repair 44 single registers and the looped clknet_leaf_11_clk routed again; flow's final timing; make signoff from a clean checkout; layout of both levels 1354 s
tile-0130aeb,bic_tile,signoff,16.9,0,4.3,,0,,27412,SIGNOFF PASS 27 passed; same DEF as e7a2341; make signoff from a clean checkout; 1025 s with 6 jobs
top-0130aeb,bic_top,signoff,28.2,0,5.3,,0,,,SIGNOFF FAIL 28 passed failed clocks: clock slew 108.67 ps at TT on clknet_11_4__f_clk (17 pins over 60); port register skew 21.1 ps at SS 21.4 at TT 21.6 at FF; 320.21 mW; drop 1.594%; bench runs 33.6 s; 11881 s with 6 jobs beside own checks make handoff and make ci
handoff-0130aeb,both,handoff,,,,,,,,make handoff and make handoff-check on the layouts of 0130aeb beside the top's sign-off: 26 views; all 12 SDC files read alone; 7962 port checks; check fails on the top's reset models (58.1 to 90.3 ps) and the GDS past the outline as before
trial-resize,bic_top,final,11.1,,7.5,,0,,,trial: late branches resized only and the raise's cap counting a net's load; clock slew 92.41 ps at TT (6 pins over 60) on a register raised onto a net's far end; not kept
trial-pairs,bic_top,final,-4.8,,7.6,,0,,,trial: buffers of pairs taken out of late branches (6) and no register raised; clock slew 56.91 ps at TT; rounds stopped on in_ready and left twiddle1_q[27] to rank3_q[239] at -4.8 ps; kept
trial-westband,bic_top,route,-359.9,,,,,,,trial: in_ready register in the west band; the placement of the beat registers' loads moved and the route stage ended at -359.9 ps on u_input.high_beat[159]; not kept
top-ab035c8,bic_top,eco,-139.9,,6.5,,,,,layout of ab035c8 (make in a clean checkout; not signed off): in_ready clocked one level above its leaf; its input paths missed by 60 ps in the tree stage and the routed repair ended at -139.9 ps; not kept
trial-relaxed-outputs,bic_top,final,-3.2,,7.6,,0,,,trial: the rounds read the stream outputs' budgets 51.2 ps looser; they ended at +9.5 ps in their own reading and the final stage read in_ready at -3.2 ps; not kept
top-bf1e7eb,bic_top,final,6.1,0,7.6,,0,,,tree stage takes 6 buffers of pairs out of late branches and raises none; routed repair raises none and gives 416 cells on 48 register paths the SLVT flavour (1 back for hold); flow's final timing each corner alone; clock slew 56.91 ps at TT; same DEF (cedd8ba4) from make ci in a clean checkout
tile-bf1e7eb,bic_tile,signoff,16.9,0,4.3,,0,,27412,SIGNOFF PASS 27 passed; same DEF as 0130aeb (124c6514); commands of make signoff in a clean checkout; 1076 s with 4 jobs beside the top's run
top-bf1e7eb,bic_top,signoff,6.1,0,7.6,,0,,,SIGNOFF PASS 29 passed; setup +6.1 ps at the in_ready output port (+11.8 ps between registers); clock slew 35.18 ps at TT; port register skew 20.9 ps at SS 19.6 at TT 19.9 at FF; 318.92 mW; drop 1.588%; bench runs 24.4 s; 10186 s with 8 jobs beside the tile's run own checks and make handoff
handoff-bf1e7eb,both,handoff,,,,,,,,make handoff and make handoff-check on the layouts of bf1e7eb beside the top's sign-off: 26 views; all 12 SDC files read alone; 7962 port checks; check fails on the top's reset models (58.3 to 90.9 ps) and the GDS past the outline as before
trial-place-move,bic_top,route,-245.6,-5887.7,,,,,,trial: in_ready register and its exclusive next-state logic moved to x = 200 um after global placement; the route stage's repair strung 45 buffers on beat_data[333] to low_beat[333]; routed repair -160.2 ps; final stage -176.8 ps; not kept
trial-eco-behind,bic_top,final,11.1,,7.6,,0,,,trial: in_ready moved on the routed layout of bf1e7eb with buffers from 5 um west of its new place eastward taken out; own flat check +0.5 ps at in_ready; not kept
trial-eco-margin,bic_top,final,11.1,,7.6,,0,,,trial: the same with 12 ps more setup margin on in_ready in the rounds; own flat check +5.7 ps at in_ready; not kept
top-aa6b500,bic_top,final,12.1,0,7.6,,0,,,routed repair moves in_ready 62.9 um toward its pin with 43 cells and takes 19 buffers of its connections out; 12 ps more margin on the port in the rounds; clock slew 56.91 ps at TT; own flat check +12.1 ps; same DEF (2d4d6d1c) from make ci in a clean checkout of 8967ffe
tile-8967ffe,bic_tile,signoff,16.9,0,4.3,,0,,27412,SIGNOFF PASS 27 passed; same DEF as bf1e7eb (124c6514); commands of make signoff in a clean checkout; 1367 s with 4 jobs beside the top's run
top-8967ffe,bic_top,signoff,12.1,0,7.6,,0,,,SIGNOFF PASS 29 passed; layouts of aa6b500; setup +12.1 ps between registers and +58.3 ps at the in_ready output port; clock slew 35.18 ps at TT; port register skew 27.3 ps at SS 21.4 at TT (in_ready) 19.9 at FF; 318.89 mW; drop 1.588%; bench runs 26.2 s; 10745 s with 8 jobs beside the tile's run own checks make handoff and make ci
handoff-8967ffe,both,handoff,,,,,,,,make handoff and make handoff-check on the layouts of aa6b500 beside the top's sign-off: 26 views; all 12 SDC files read alone; 7962 port checks; check fails on the top's reset models (58.3 to 90.9 ps) and the GDS past the outline as before; other ports within 3.7 ps
