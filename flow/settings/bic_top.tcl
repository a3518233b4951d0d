# Layout settings of the top

# Outline: eight tile columns with 5 um channels and a 10 um center channel, two tile rows around a 130 um
# strip, 4.5 um margins east and west for the stream pins and 5.4 um north and south. The strip is 130 um and
# not 100, because at 100 um the horizontal demand over the memory row, where only M6 runs across, exceeded the
# tracks by a fifth.
set tile_width 60.48
set tile_height 96.39
set channel 5.0
set center_channel 10.0
set strip_height 129.87
set margin_x 4.5
set margin_y 5.4

# Keep-outs: no rows within 0.54 um of a tile or memory, where the tile's rails would meet the top's, and no
# cells within 2 um of a memory
set row_halo {0.54 0.54}
set row_keep_out {}
set memory_keepout 2.0

# Routing: the top uses M1 to M7, M8 and M9 carry power only
set signal_layers M2-M7
set clock_layers M4-M7

# Taps within 25 um of every cell, under the kit's 30
set tap_distance 25
set dont_use {DFFHQx4* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set place_density 0.6
set scan_chains 9

# Port registers: the output registers with their load strobe in a band along the east pins, and the input
# beat register with its clock gate and flags in a wider band along the west pins. Half of the beat's bits go
# on to the far half of the strip in the next cycle, so the west band leaves the placer room to draw them
# inward: at 12 um those paths missed by 8 ps, and with no band the input ports missed by 23 ps. Left free,
# the load strobe sat in the middle of the strip and missed by 77 ps across the 448 output registers.
set port_regions {
    west 40.0 {u_input.u_beat_gate.* u_input.beat_data* u_input.beat_first* u_input.beat_valid*}
    east 12.0 {u_output.out_data* u_output.out_first* u_output.out_valid* u_output.load*}
}

# Clock tree
# The tree builder grows the trunk from the south-center clk pin and balances the tiles' internal latency, from
# their Liberty, against the strip's registers. Buffers in SLVT keep the insertion small under the 650 ps cap.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_leaf_buffer BUFx4_ASAP7_75t_SL
set clock_max_skew 40
set clock_ndr root_only
set memory_masters {fakeram7_64x256 fakeregfile_64x64}
set memory_clock_names {clk wclk rclk}
# Each memory clock pin has its own gate beside it and a buffer beside the gate, taken from the tree four
# levels above the nearest register leaf. Without the gates, three levels clocked the memories a little ahead
# of their registers; the gate adds some 35 ps, which the fourth level takes back. A gate left where the placer
# put it drove its pin over 200 ps of wire.
set memory_clock_buffer BUFx12_ASAP7_75t_SL
set memory_clock_gate ICGx*
set memory_gate_cell ICGx3_ASAP7_75t_SL
set memory_clock_levels 4
# The output stage's gate in front of the 448 output registers hangs on a leaf of the tree and drives three
# levels of its own, so they came 37 ps after the registers' mean arrival at the slow corner (run top-936ac3f),
# where sign-off allows 34 ps for port registers. Its clock comes from one buffer higher, which saves the leaf.
set port_clock_gates {u_output.u_out_gate.u_cell 1}
# Late branches, before single registers are raised. A branch whose registers come more than 25 ps after the mean
# on average loses the first buffer of a pair within 10 um of each other, which takes it one buffer earlier. A
# branch more than 20 ps late whose buffer's pins see a slew over 45 ps at the slow corner takes the next buffer
# size. On the netlist of commit 0130aeb the tree builder had strung such pairs above 187 registers of the
# sequencer, 37.8 ps after the mean on average, and above 347 registers of the APB block's clk half and the tap
# stage, 35.6 ps after it; with six buffers taken out, no register was left more than 30 ps after the mean.
set late_skip_limit 25
set late_skip_distance 10
set late_branch_limit 20
set late_branch_slew_limit 45
# A few registers hang on leaves that the tree left deep, and the latest of them, two reset pipeline stages, set the
# arrival spread over both levels to 122.5 ps at the slow corner (flat check of the layout of commit b651cab),
# over the 120 ps allowed. Registers more than 30 ps after the mean, and port registers more than 20 ps after it,
# take their clock from one level higher. Port registers go first: on a trial layout of the tree above, other
# registers had filled the net above the in_ready register's leaf, which the routed repair then left 36.8 ps late.
set late_register_limit 30
set late_port_register_limit 20
# A leaf net that is mostly late and holds a port register moves up as a whole.
# Single late registers move onto the net above their leaf until it carries six: eight on one BUFx4 net brought
# the clock slew at its registers to 58.5 ps at TT (run top-e7a2341), against 60 ps allowed. They move only where
# that net's slew at the leaf buffer is at most 40 ps at the slow corner, which the typical corner reads some 6%
# lower: a register that a trial put 149 um from a BUFx12, on its net's far end, read 92.4 ps at TT.
set raise_load_limit 6
set raise_slew_limit 40

# Repair
# At the default price of area, setup repair stopped with two thirds of the room unused and the networks' adders
# 20 to 30 ps short. A higher price of period, with the higher effort that also places new logic again, took the
# routed top from -3.3 to +15.9 ps in the flow's reading.
set repair_area_per_period 20
set repair_effort high

# Setup repair on global-route wires before design repair (see flow/route.tcl)
set route_setup_first 1

# Hold repair margin at both corners, ps
# The margin covers the step from estimated to extracted wires only, since the ECO stage repairs hold again on
# extracted wires. At 12 ps the scan links and memory inputs took some 24,000 hold buffers.
set hold_margin 5

# Detailed route
set pin_edge_band 0
set pin_edge_layers {}
set bottom_layer M2
set top_layer M7

# Repair on the routed layout, in rounds that route their own changes. The rounds read the router's own
# extraction in one session with both corners, which read the top's endpoints up to 9.0 ps better than sign-off
# for setup at SS and 7.3 ps better for hold at FF. The margins cover those gaps (see the specification's timing
# margins).
set eco_rounds 6
set eco_hold_margin 8
set eco_setup_margin 9
# The streaming inputs' hold paths end at registers whose clock sign-off reads up to 16 ps later than the
# router's extraction, against about 6 ps at the ports' reference register, so the rounds read them up to
# 14.1 ps better (in_data[234] on the layout of commit 3f929db: +11.9 ps in the rounds, -2.2 ps at FF in
# sign-off). The rounds give those ports 10 ps more hold margin.
set eco_input_hold_extra 10
set eco_input_hold_ports {in_valid in_first in_data[*] out_ready}
# The in_ready register takes its next state from the input framing counters in the middle of the strip and
# from in_valid, and drives its west pin and the beat flags in the west band. The placer put it with the
# counters, 263 um from its pin, where its port path took some 250 ps of buffers and the flat check read it at
# -29.3 ps at SS (layouts of commit bf1e7eb). On the routed layout it moves to x = 200 um with its next-state
# logic that lies within 20 um, the buffers of its connections are taken out for the rounds to buffer them again,
# and it takes its clock from a leaf within 30 um. Moved in the placement stage instead, with the same logic, it
# left the route stage's repair to string 45 buffers on one input beat register's wire (-245.6 ps).
set eco_port_register_moves {in_ready 200.0}
set eco_move_radius 20
set eco_move_leaf_distance 30
# The rounds read the in_ready port 10 to 12 ps better than the flat check does (-17.6 against -29.3 ps on the
# layouts of commit bf1e7eb, +9.9 or more against +0.5 ps on a trial of the move), so they give it 12 ps more
# setup margin.
set eco_output_setup_extra 12
set eco_output_setup_ports {in_ready}
# Late registers on extracted wires: port registers more than 26 ps after the mean clock arrival at the slow
# corner, where sign-off allows 34 ps at every corner, and other registers more than 40 ps after it take their
# clock from one level higher. On the layout of commit 7c6cdc4, whose tree stage had raised registers over 30 ps
# on estimated wires, sign-off read the in_ready register 49.9 ps after the mean at SS and two more port
# registers over 34 ps, and the flat check's latest registers set the spread to 124.7 ps.
set eco_late_register_limit 40
set eco_late_port_register_limit 20
# Hold buffers on paths within 22 ps of setup come out where hold keeps 15 ps without them
set eco_trim_setup_limit 22
set eco_trim_hold_limit 15
# Cells on register paths still under the setup margin after the rounds take the SLVT flavour
set eco_swap_flavor SL

# Fill
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
