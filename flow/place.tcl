# Placement: global, scan stitch, repair, detailed

set from_db $::env(PREVIOUS_DIR)/floorplan.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Port registers in bands along their pin edges
if {[info exists port_regions] && [llength $port_regions]} {
    source $::env(FLOW_DIR)/port_regions.tcl
}

# First global placement, to stitch the scan chains by location
global_placement -density $place_density
source $::env(FLOW_DIR)/scan_stitch_$::env(LEVEL).tcl

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# New cells on the supplies
global_connect
source $::env(FLOW_DIR)/check_supplies.tcl

# Reports
estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_electrical.txt

write_db $out/place.odb
write_def $out/place.def
