# Global route of the placed design, to read congestion and timing on routed wires

set from_db $::env(PREVIOUS_DIR)/place.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 20 -digits 1 > $out/route_global_setup.txt

write_db $out/route_global.odb
write_def $out/route_global.def
write_guides $out/route_global.guide
