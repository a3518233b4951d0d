# Abstract views of the routed block: LEF, and Liberty of one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.

set corners [list $::env(CORNER)]
set timing_view 1
set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Parasitics of the final stage, which OpenROAD extracted from the final DEF as sign-off does. The router's own
# extraction, which this stage ran before, read more capacitance and no via resistance, and gave the tile's
# clock-to-output 1 to 4 ps too slow in the fast view and 8 to 10 ps in the slow one, which made the top's hold at
# the tile's outputs look better than it is.
read_spef $::env(PREVIOUS_DIR)/final.spef
report_clock_latency -digits 1
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
    exec $::env(PYTHON) $::env(FLOW_DIR)/lef_pin_access.py $out/$::env(LEVEL).lef $pin_edge_band {*}$pin_edge_layers
}
