# Global route with repair on routed wires, then detailed route

set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/cts.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Pin edge kept clear
# The band along the pin edge carries no M4 or M6 of the block's own, so the level above can reach the pins
# from above as well as along their layers, and its abstract can open that band.
foreach layer $pin_edge_layers {
    set die [[ord::get_db_block] getDieArea]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu $pin_edge_band]}]
}

# Global route
# The stage stops on overflow: detailed routing starts only from a clean global route.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on routed wires
# A level may close setup first while the miss on routed wires is small: design repair resizes loads down to
# sharpen edges over the blocks, which took the top from -45 to -563 ps, past the share of the period above
# which setup repair no longer pays higher prices, and it then stopped at -165 ps (RSZ-9962).
global_route -start_incremental
if {[info exists route_setup_first] && $route_setup_first} {
    repair_timing -setup
}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

global_connect
source $::env(FLOW_DIR)/check_supplies.tcl

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
check_antennas -report_file $out/antennas.rpt

write_db $out/route.odb
write_def $out/route.def
