# Nets whose routed wires close a loop, from the layout tool's wiring check, for flow/eco.tcl
proc wiring_loop_nets {} {
    with_output_to_variable report {check_wiring -verbose}
    set block [ord::get_db_block]
    set nets {}
    foreach {line name} [regexp -all -inline -line {^Loop (\S+) } $report] {
        lappend nets [$block findNet $name]
    }
    return $nets
}
