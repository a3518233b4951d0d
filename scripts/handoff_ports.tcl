# Worst setup and hold slack at every port of one level at one corner, timed either through its hand-off
# model in a wrapper (SIDE=model) or on its routed layout (SIDE=layout)

set level $::env(LEVEL)
set side $::env(SIDE)

# Design
# The libraries of the corner are read in both sessions, since the SDC's driving cell comes from them.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$side eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEVEL_LEF)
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

# Port environment
# Both sessions read the level's own functional SDC. No clock tree is declared while it is read, so every port
# budget counts from the clock's edge at the port, which the wrapper also sees, and not from a register inside
# the layout. The tree is propagated afterwards. In the wrapper, the SDC's lines on cells inside the level (the
# memories' derates, the multicycle path and the clock crossings) find nothing and only warn.
source $::env(SDC)
set_propagated_clock [all_clocks]

# Slack of every port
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
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set connected [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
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
