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
# The router's own extraction reads 7 to 12% more capacitance from the same rules and no via resistance, so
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

# Each corner again on its own in OpenROAD, as sign-off times it
# This session picks the port budgets' reference registers over both corners and before the wires are read, and
# the router's timer counts an output delay from the early clock arrival at its reference pin, where OpenROAD
# takes the late one. On the top that read fast-corner hold 3 ps under sign-off's and output ports at SS up to
# 48 ps under it.
# The typical corner runs too, for the clock slew that sign-off bounds there.
set timing_corners [concat $corners typical]
set threads [expr {max(1, $::env(THREADS) / [llength $timing_corners])}]
set runs {}
foreach corner $timing_corners {
    file delete -force $out/final_$corner.txt
    lappend runs [open "|env CORNER=$corner openroad -threads $threads -no_splash -exit $::env(FLOW_DIR)/corner_timing.tcl >& $out/final_$corner.log" w]
}
foreach run $runs {
    close $run
}
set figures {}
foreach corner $timing_corners {
    set handle [open $out/final_$corner.txt]
    set figures [dict merge $figures [read $handle]]
    close $handle
    foreach check {setup hold} {
        if {![string is double -strict [dict get $figures ${check}_${corner}_ps]]} {
            error "no $check slack at the $corner corner in $out/final_$corner.txt"
        }
    }
}
puts "each corner on its own: $figures"

# Figures for CI
set setup [tcl::mathfunc::min {*}[lmap corner $corners { dict get $figures setup_${corner}_ps }]]
set hold [tcl::mathfunc::min {*}[lmap corner $corners { dict get $figures hold_${corner}_ps }]]
set summary [open $out/final_summary.txt w]
puts $summary "setup_worst_ps $setup"
puts $summary "hold_worst_ps $hold"
dict for {name value} $figures {
    puts $summary "$name $value"
}
puts $summary "clock_slew_limit_ps $::env(CLOCK_SLEW_LIMIT)"
puts $summary "wiring_faults $wiring"
puts $summary "antenna_violations $antennas"
close $summary
