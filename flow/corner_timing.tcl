# Timing of the final layout at one corner in OpenROAD, as sign-off times it, for flow/final.tcl

set kind [string toupper $::env(CORNER)]
foreach lib [concat $::env(${kind}_LIBS) $::env(MACRO_${kind}_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set out $::env(STAGE_DIR)
read_def $out/final.def

# Parasitics ahead of the constraints, since the port budgets count from the registers' mean clock arrival
# with the wires
read_spef $out/final.spef
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Scan enable free, as in the layout's own sessions, so the shift paths' hold is timed too
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set corner $::env(CORNER)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/final_${corner}_hold.txt
set figures [open $out/final_${corner}.txt w]
puts $figures "setup_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "hold_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Clock slew at the registers' and memories' clock pins, which sign-off bounds at the typical corner
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(CLOCK_SLEW_LIMIT)} {
        incr over
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock slew at %s: %.2f ps at %s, %d pins over %s ps" $corner $worst_slew $worst_pin $over $::env(CLOCK_SLEW_LIMIT)]
puts $figures "clock_slew_${corner}_ps [format %.2f $worst_slew]"
puts $figures "clock_slew_over_${corner} $over"
close $figures
