# Abstract views of the placed block: LEF, and Liberty of one corner a session

set corners [list $::env(CORNER)]
set timing_view 1
set from_db $::env(PREVIOUS_DIR)/place.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $out/$::env(LEVEL)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
}
