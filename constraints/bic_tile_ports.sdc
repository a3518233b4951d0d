# bic_tile ports, shared by both modes (ps, fF)

# Port environment
# A BUFx4 drives every input. The abstract views are written with a plain input slew instead, since the timing
# model would count the driver's delay into every arc, so the flow sets timing_view in that session.
if {[info exists ::timing_view]} {
    set_input_transition 30 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Strip interface
# Every port meets a strip register a few tens of um away. Of the 660 ps left after uncertainty, the strip
# gets 240 ps on each side (clock to output or setup 50, two buffers and 60 um of wire 80, skew between the
# levels 60, margin 50), and the tile keeps 420 ps for its port register and buffer.
set outside [at_mean_arrival clk]
set strip_inputs [get_ports {rst_n scan_en scan_in[*] cfg_* seq_* rb_* xi_in_* xf_in_* eq_*}]
set_input_delay {*}$outside -max 240 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max 240 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
