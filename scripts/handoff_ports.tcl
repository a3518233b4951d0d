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
    if {$name in $clocks} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    foreach check {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $check]
        } else {
            set paths [find_timing_paths -to $port -path_delay $check]
        }
        set slack none
        if {[llength $paths]} {
            set slack [format %.3f [get_property [lindex $paths 0] slack]]
        }
        puts $out "$name\t$direction\t[dict get {max setup min hold} $check]\t$slack"
    }
}
close $out
