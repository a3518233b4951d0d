# Port timing of one level at one corner, through its hand-off model in a wrapper (SIDE=model, in plain OpenSTA)
# or on its routed layout (SIDE=layout, in OpenROAD)

set level $::env(LEVEL)
set side $::env(SIDE)

# Design
# The libraries of the corner are read in both sessions, since the SDC's driving cell comes from them.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$side eq "model"} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design ${level}_wrap
} elseif {$side eq "layout"} {
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    # The DEF, not the database, since the router writes a database schema newer than OpenROAD reads
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)
} else {
    error "SIDE must be model or layout, not $side"
}

# Constraints of the layout
# The level's own SDC, read after the tree is declared, so that the sign-off helper gives every port budget the
# -reference_pin of the register nearest the mean clock arrival, as in sign-off.
if {$side eq "layout"} {
    set clock_tree_built 1
    source $::env(SDC)

    # Reference register and its early and late clock arrival, for the hand-off SDC
    if {[info exists ::env(REFERENCE)]} {
        set table [open $::env(REFERENCE) w]
        puts $table "clock\tpin\tmean\tearly\tlate"
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set words [at_mean_arrival $name]
            if {[llength $words] != 4} {
                error "$name has no reference register: $words"
            }
            set pin [lindex $words 3]
            set times [lmap value [list [mean_clock_arrival $name] [get_property $pin arrival_min_rise] \
                [get_property $pin arrival_max_rise]] { format %.3f $value }]
            puts $table [join [list $name [get_full_name $pin] {*}$times] \t]
        }
        close $table
    }
}

# Constraints of the model
# The hand-off SDC is read as a chip team's timer reads it. First every command must be a plain SDC command,
# which a safe interpreter with nothing but those commands shows; then OpenSTA reads it, and every error and
# warning fails, except the names of cells inside the level, which the model does not have.
if {$side eq "model"} {
    set sdc $::env(SDC)
    set plain [interp create -safe]
    foreach command [$plain eval {info commands}] {
        $plain hide $command
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_input_delay set_output_delay
        set_driving_cell set_input_transition set_load set_max_delay set_min_delay set_false_path set_multicycle_path
        set_disable_timing set_max_transition set_max_fanout set_max_capacitance set_units group_path current_design
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
        $plain alias $command list
    }
    if {[catch {$plain invokehidden source $sdc} message]} {
        regexp {line (\d+)\)} $::errorInfo -> line
        puts "FAIL handoff_sdc: [file tail $sdc] line [expr {[info exists line] ? $line : "?"}] is not plain SDC: $message"
        exit 1
    }
    interp delete $plain

    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set inside {}
    set faults {}
    foreach line [split $text \n] {
        if {[regexp {^Warning (\d+): \S+ line (\d+), } $line -> code number]} {
            if {$code in {349 354} || ($code in {471 472 473} && $number in $inside)} {
                lappend inside $number
                continue
            }
        }
        if {[regexp {^(Warning|Error)} $line]} {
            lappend faults $line
        }
    }
    if {$failed} {
        lappend faults $message
    }
    set inside [lsort -integer -unique $inside]
    if {[llength $faults]} {
        foreach fault $faults {
            puts "FAIL handoff_sdc: [file tail $sdc]: $fault"
        }
        exit 1
    }
    set note [expr {[llength $inside] ? "cells inside the level on lines [join $inside {, }]" : "every name found"}]
    puts "handoff_sdc: [file tail $sdc] reads alone in OpenSTA [sta::version] on the $level model, $note"
}
set_propagated_clock [all_clocks]

# Slack of every port
if {![info exists ::env(OUT)]} {
    exit
}
set clocks {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clocks [get_full_name $source]
    }
}
set out [open $::env(OUT) w]
puts $out "port\tdirection\tcheck\tslack"
foreach port [get_ports *] {
    set name [get_full_name $port]
    # Scan enable is held low in the functional mode, so its slack means nothing
    if {$name in $clocks || $name eq "scan_en"} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    # A port that the layout leaves unconnected (the low address bits, the upper write data) has no path, but
    # its slack reads as minus its budget, so it is listed as untimed, as the model has no arc for it.
    set connected 1
    if {$side eq "layout"} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
    }
    foreach check {max min} {
        # The port's own slack is that of the worst path through it, which one timing update gives for all ports
        set slack [get_property $port slack_$check]
        if {!$connected || $slack eq "" || abs($slack) > 1e20} {
            set slack none
        } else {
            set slack [format %.3f $slack]
        }
        puts $out "$name\t$direction\t[dict get {max setup min hold} $check]\t$slack"
    }
}
close $out
