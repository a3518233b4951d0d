# bic_top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# pclk is asynchronous to clk. Its crossings are bounded in the port file instead of grouped, so they stay timed.
create_clock -name clk -period 680 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]

# Scan enable is low in this mode. The flow removes this line again so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# Tap read select
# The tap index is held from the request until the acknowledge, and the read data register loads at the end of
# the RETURNING state, two cycles after CAPTURE at the earliest, so the select has two cycles. The assertion
# a_index_held in the tap stage checks that the index did not change in the cycle before the load.
set_multicycle_path -setup 2 -from [get_cells {*u_clk_side.command_index_q*}] -to [get_cells {*u_tap_stage.tap_rdata*}]
set_multicycle_path -hold 1 -from [get_cells {*u_clk_side.command_index_q*}] -to [get_cells {*u_tap_stage.tap_rdata*}]

source [file join [file dirname [info script]] bic_top_ports.sdc]
