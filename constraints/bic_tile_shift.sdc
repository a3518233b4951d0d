# bic_tile, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# It is left free in this mode, so its paths to every scan flop and every clock gate's test enable are timed
# at the shift clock, for setup and for hold.

source [file join [file dirname [info script]] bic_tile_ports.sdc]
