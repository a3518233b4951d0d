# Timing repair on the routed layout, with its own routing (ECO)

set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/route.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Before
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair rounds
if {$eco_rounds > 0} {
    source $::env(ECO_HOOK)
    global_connect
    source $::env(FLOW_DIR)/check_supplies.tcl
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

write_db $out/eco.odb
