# Paths from scan_en to every scan enable pin of a level in the shift mode, at one corner

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL scan_enable: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc must_exist {paths} {
    foreach path $paths {
        if {![file exists $path]} {
            puts "FAIL scan_enable: missing $path"
            exit 1
        }
    }
}

proc optional {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return ""
}

set level [need LEVEL]
set corner [need CORNER]
set netlist [need NETLIST]
set spef [need SPEF]
set sdc [need SDC]
set report [need REPORT]
set run [need RUN]
must_exist [list $netlist $spef $sdc]

# Setup at the slow corner, hold at the fast one
switch -- $corner {
    slow { set delay max; set check setup }
    fast { set delay min; set check hold }
    default {
        puts "FAIL scan_enable: corner $corner, not slow or fast"
        exit 1
    }
}

# Libraries and physical views
# The LEFs tell the port budgets which cells are macros, so the tiles' clock pins stay out of the mean arrival.
set libraries [concat [need LIBS] [optional MACRO_LIBS]]
must_exist $libraries
foreach lib $libraries {
    read_liberty $lib
}
read_lef [need TECH_LEF]
foreach lef [concat [need CELL_LEFS] [optional MACRO_LEFS]] {
    must_exist [list $lef]
    read_lef $lef
}
read_verilog $netlist
link_design $level
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
    puts "FAIL scan_enable: the time unit is not 1 ps"
    exit 1
}

# Parasitics, then the shift mode
# The port budgets count from the mean clock arrival, which needs the wires, and the SDC's loads are only timed
# once the parasitics are read again.
read_spef $spef
if {[need CLOCK_TREE_BUILT]} {
    set clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Drivers with loads but no parasitics
# Unused outputs, such as a half adder's carry, have no net to annotate and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        puts "FAIL scan_enable: unread line of the annotation report: $name"
        exit 1
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}

set scan_en [get_ports -quiet scan_en]
if {![llength $scan_en]} {
    puts "FAIL scan_enable: $level has no scan_en port"
    exit 1
}

# Scan enable pins
proc enable_pins {cells pin_name kind} {
    set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == $pin_name"]
    if {[llength $pins] != [llength $cells]} {
        puts "FAIL scan_enable: [llength $cells] $kind but [llength $pins] $pin_name pins"
        exit 1
    }
    return $pins
}
set started [clock seconds]
set flops [get_cells -quiet -filter "ref_name =~ SDF*" *]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set tiles [get_cells -quiet -filter "ref_name == bic_tile" *]
set endpoints [concat [enable_pins $flops SE flops] [enable_pins $gates SE gates] [enable_pins $tiles scan_en tiles]]
set wanted {}
foreach pin $endpoints {
    dict set wanted $pin 1
}

# Worst path from scan_en to each endpoint
set slacks {}
set others 0
set worst ""
foreach end [find_timing_paths -from $scan_en -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} continue
    set pin [$end pin]
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
    }
    if {[dict exists $wanted $pin]} {
        dict set slacks $pin $slack
    } else {
        incr others
    }
}
set timed_seconds [expr {[clock seconds] - $started}]

# Why each remaining endpoint is not timed
set untimed {}
foreach pin $endpoints {
    if {![dict exists $slacks $pin]} { lappend untimed $pin }
}
set reasons {}
if {[llength $untimed]} {
    set reached {}
    foreach end [find_timing_paths -from $scan_en -to $untimed -path_delay $delay -unconstrained \
                     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set reached [$end pin] 1
    }
    set connected {}
    foreach pin [get_fanout -from $scan_en -endpoints_only -flat -trace_arcs all] {
        dict set connected $pin 1
    }
    foreach pin $untimed {
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            set reason "constant_$value"
        } elseif {[dict exists $reached $pin]} {
            set reason unconstrained
        } elseif {[dict exists $connected $pin]} {
            set reason excluded
        } else {
            set reason no_path
        }
        dict lappend reasons $reason [get_full_name $pin]
    }
}

# Reports, read by scan_enable.py
file mkdir $report
set listing [open $report/slack_$corner.txt w]
foreach entry [lsort -real -index 0 [lmap {pin slack} $slacks { list $slack [get_full_name $pin] }]] {
    puts $listing [format "%.1f %s" {*}$entry]
}
close $listing
set out [open $report/scan_enable_$corner.txt w]
puts $out "run $run"
puts $out "netlist $netlist"
puts $out "spef $spef"
puts $out "sdc $sdc"
puts $out "check $check"
puts $out "unannotated [llength $bare] [lrange $bare 0 4]"
puts $out "endpoints [llength $flops] [llength $gates] [llength $tiles]"
puts $out "timed [dict size $slacks]"
puts $out "others $others"
if {$worst eq ""} {
    puts $out "worst none"
} else {
    puts $out [format "worst %.1f %s" {*}$worst]
}
dict for {reason pins} $reasons {
    puts $out "untimed $reason [llength $pins] [lrange $pins 0 4]"
}
puts $out "seconds $timed_seconds"
close $out
