# bic_top, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks, both at the shift rate
# pclk stays asynchronous to clk. Its crossings are bounded in the port file instead of grouped, so they stay timed.
create_clock -name clk -period 10000 [get_ports clk]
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

# Scan enable
# It is left free in this mode, so its paths to every scan flop and every clock gate's test enable are timed
# at the shift clock, for setup and for hold.

source [file join [file dirname [info script]] bic_top_ports.sdc]
