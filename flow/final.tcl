# Fill, final database, and timing on extracted wires at each corner

set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/eco.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Filler cells in every gap of the rows
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement
source $::env(FLOW_DIR)/check_supplies.tcl

# Checks of the routed design
set antennas [check_antennas -report_file $out/antennas.rpt]
source $::env(ROUTE_CHECK_HOOK)

# The database is written ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Timing on extracted wires
# The router's own extraction reads some 12% more capacitance from the same rules and leaves out the vias, so
# OpenROAD extracts the DEF as sign-off does. Each corner reads the SPEF for itself.
set ::env(EXTRACT_DEF) $out/final.def
set ::env(EXTRACT_SPEF) $out/final.spef
exec openroad -threads $::env(THREADS) -no_splash -exit $::env(FLOW_DIR)/extract.tcl > $out/extract.log 2>@1
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/final_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.txt
check_setup -verbose > $out/final_check_setup.txt

# Figures for CI
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
set summary [open $out/final_summary.txt w]
puts $summary "setup_worst_ps [lindex $setup end]"
puts $summary "hold_worst_ps [lindex $hold end]"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary
