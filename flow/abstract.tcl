# Abstract views of the routed block: LEF, and Liberty of one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.

set corners [list $::env(CORNER)]
set timing_view 1
set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

source [file join [file dirname [info script]] extract.tcl]
write_spef $out/$::env(LEVEL)_$::env(CORNER).spef
read_spef $out/$::env(LEVEL)_$::env(CORNER).spef
report_clock_latency -digits 1
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
    exec $::env(PYTHON) $::env(FLOW_DIR)/lef_pin_access.py $out/$::env(LEVEL).lef $pin_edge_band {*}$pin_edge_layers
}
