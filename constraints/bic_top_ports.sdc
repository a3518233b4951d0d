# bic_top ports and clock crossings, shared by both modes (ps, fF)

# Port environment
# A BUFx4 drives every input. The abstract views are written with a plain input slew instead, since the timing
# model would count the driver's delay into every arc, so the flow sets timing_view in that session.
if {[info exists ::timing_view]} {
    set_input_transition 30 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Streaming input, west: the equalizer abuts it
set datapath [at_mean_arrival clk]
set_input_delay {*}$datapath -max 272 [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$datapath -min 0 [get_ports {in_valid in_first in_data[*]}]
set_output_delay {*}$datapath -max 340 [get_ports in_ready]
set_output_delay {*}$datapath -min 0 [get_ports in_ready]

# Streaming output, east: the demapper sits across the spine
set_output_delay {*}$datapath -max 340 [get_ports {out_valid out_first out_data[*]}]
set_output_delay {*}$datapath -min 0 [get_ports {out_valid out_first out_data[*]}]
set_input_delay {*}$datapath -max 272 [get_ports out_ready]
set_input_delay {*}$datapath -min 0 [get_ports out_ready]

# APB, south
set register_bus [at_mean_arrival pclk]
set_input_delay {*}$register_bus -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$register_bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$register_bus -max 5000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$register_bus -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan, south: chains 0 to 7 shift on clk and chain 8 on pclk
# The ports carry only shift data, which a 10 ns clock times, so the budgets are set by what clk leaves the
# wires from the south pins to the first and last tiles (up to 250 um): 100 ps outside on each side.
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$datapath -max 100 $clk_scan_in
set_input_delay {*}$datapath -min 0 $clk_scan_in
set_output_delay {*}$datapath -max 100 $clk_scan_out
set_output_delay {*}$datapath -min 0 $clk_scan_out
set_input_delay {*}$register_bus -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$register_bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_bus -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$register_bus -min 0 [get_ports {scan_out[8]}]

# Resets, south, asynchronous at the pin
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# Each reset pin clears the reset synchronizers of both domains, which take the release on their own clock, so
# only the propagation is bounded, to one clk period.
set_max_delay -ignore_clock_latency 680 -from [get_ports {rst_n presetn}]
# An asynchronous clear has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing, pclk to clk
# The bounds below end at the registers' data pins, so the scan enable and the scan chains into the same
# registers keep the shift mode's own timing.
set pclk_to_clk [get_pins -of_objects [get_cells {*u_clk_side.u_request_sync.first_stage* *u_clk_side.command_*_q*}] \
    -filter "lib_pin_name == D"]
# The request enters a two-stage synchronizer. The command fields are loaded a pclk cycle before the request
# rises and held until the acknowledge returns, and the clk side captures them two clk cycles after the
# synchronized request at the earliest, so one clk period bounds both.
set_max_delay -ignore_clock_latency 680 -from [get_clocks pclk] -to $pclk_to_clk
# The synchronizer has no hold relation to pclk, and the command fields are held while they are captured.
set_false_path -hold -from [get_clocks pclk] -to $pclk_to_clk

# APB crossing, clk to pclk
set clk_to_pclk [get_pins -of_objects [get_cells {*u_pclk_side.u_acknowledge_sync.first_stage*
    *u_pclk_side.u_clk_up_sync.first_stage* *u_pclk_side.u_ready_sync.first_stage* *u_pclk_side.prdata_q*
    *u_pclk_side.pslverr_q*}] -filter "lib_pin_name == D"]
# Acknowledge, the clk side's start-up flag and the datapath's ready flag enter two-stage synchronizers. The
# response is loaded a clk cycle before the acknowledge rises and held until the next command, and the pclk side
# takes it into prdata and pslverr two pclk cycles later at the earliest, so one clk period bounds them.
set_max_delay -ignore_clock_latency 680 -from [get_clocks clk] -to $clk_to_pclk
# The synchronizers have no hold relation to clk, and the response is held while it is taken.
set_false_path -hold -from [get_clocks clk] -to $clk_to_pclk
