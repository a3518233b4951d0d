# Flat timing of bic_top with its sixteen tile copies at one corner, and clk insertion and skew over both levels
#
# One corner a session: with several corners loaded, a view or a generated clock can take the slow corner's
# delays at the fast one. A gate's inputs that carry one signal are timed one by one, as sign-off's timer does
# (TIMER_HOOK sets the timer so), and the slack with them switching together is reported beside it. Each level's parasitics are read once for the top and once for each tile copy under
# its instance; the run counts the drivers left without parasitics, which flat_timing.py judges.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL flat_timing: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc must_exist {paths} {
    foreach path $paths {
        if {![file exists $path]} {
            puts "FAIL flat_timing: missing $path"
            exit 1
        }
    }
}

set corner [need CORNER]
set top_netlist [need TOP_NETLIST]
set tile_netlist [need TILE_NETLIST]
set sdc [need TOP_SDC]
set report [need REPORT]
set run [need RUN]
set top_spef [need TOP_SPEF]
set tile_spef [need TILE_SPEF]
set timer_hook [need TIMER_HOOK]
must_exist [list $top_netlist $tile_netlist $sdc $top_spef $tile_spef $timer_hook]
source $timer_hook

# The corner's cells; the memories have a typical view only, which serves every corner
define_corners $corner
foreach lib [concat [need LIBS] [need SRAM_LIBS]] {
    must_exist [list $lib]
    read_liberty -corner $corner $lib
}
set memory_cells {}
foreach lib [need SRAM_LIBS] {
    foreach cell [get_lib_cells -quiet "[file rootname [file tail $lib]]/*"] {
        lappend memory_cells [get_name $cell]
    }
}
if {![llength $memory_cells]} {
    puts "FAIL flat_timing: no memory cells in [need SRAM_LIBS]"
    exit 1
}

# Both levels' netlists, linked as one hierarchy
read_verilog $tile_netlist
read_verilog $top_netlist
link_design bic_top

set tiles [get_cells -filter "ref_name == bic_tile" *]
if {[llength $tiles] != 16} {
    puts "FAIL flat_timing: [llength $tiles] tile instances in $top_netlist, not 16"
    exit 1
}

# Parasitics: the top's nets, then each tile copy's under its instance
proc read_parasitics {corner top_spef tile_spef tiles} {
    read_spef -corner $corner $top_spef
    foreach tile $tiles {
        read_spef -corner $corner -path [get_full_name $tile] $tile_spef
    }
}
read_parasitics $corner $top_spef $tile_spef $tiles

# The SDC's port budgets count from the mean clock arrival, which needs the parasitics, and its loads need them
# read again afterwards
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
timer_inputs one_by_one
read_parasitics $corner $top_spef $tile_spef $tiles

# Drivers without parasitics whose net has a load: each one is a net timed as a bare pin. Drivers of unused
# outputs (a half adder's unread carry, a memory's unread bits) have no net to annotate and do not count.
proc loaded_unannotated {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "unread line of the parasitic annotation report: $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    return $loaded
}

# Clock arrival at every register of both levels, early and late with their derates and without CRPR, as the
# latency report counts them; the memories' clock pins, which the tree clocks early on purpose for their hold
# time, are reported apart and not judged, since the targets bound registers
proc register_latency {clock corner} {
    set number {[-+0-9.eE]+}
    set registers {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        if {[get_property $cell ref_name] in $::memory_cells} {
            lappend memories [list $early $late [get_full_name $pin]]
        } else {
            lappend registers [list $early $late [get_full_name $pin]]
        }
    }
    # Every arrival, latest first, to find what sets the spread
    set all [open $::report/arrivals_$corner.txt w]
    foreach entry [lsort -real -decreasing -index 1 [concat $registers $memories]] {
        puts $all [format "%.1f %.1f %s" {*}$entry]
    }
    close $all

    set lines {}
    foreach {kind pins} [list registers $registers memories $memories] {
        if {![llength $pins]} {
            lappend lines "$kind 0"
            continue
        }
        set first [lindex [lsort -real -index 0 $pins] 0]
        set last [lindex [lsort -real -index 1 $pins] end]
        lappend lines [format "%s %d early %.1f %s late %.1f %s" $kind [llength $pins] [lindex $first 0] \
            [lindex $first 2] [lindex $last 1] [lindex $last 2]]
    }
    return [join $lines "\n"]
}

# Reports, one file each, read by flat_timing.py
file mkdir $report
report_parasitic_annotation > $report/annotation_$corner.txt
set unannotated [loaded_unannotated]
report_checks -path_delay max -format slack_only -digits 1 > $report/setup_$corner.txt
report_checks -path_delay min -format slack_only -digits 1 > $report/hold_$corner.txt
report_clock_latency -clocks clk -include_internal_latency -digits 1 > $report/latency_$corner.txt
set latency [open $report/registers_$corner.txt w]
puts $latency [register_latency clk [[lindex [sta::scenes] 0] name]]
close $latency
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report/setup_paths_$corner.txt
report_checks -path_delay min -group_path_count 10 -format end -digits 1 > $report/hold_paths_$corner.txt
# The same slack with a gate's inputs that carry one signal taken as switching together; reported, not judged,
# since sign-off's timer takes them one by one
timer_inputs together
report_checks -path_delay max -format slack_only -digits 1 > $report/setup_together_$corner.txt
report_checks -path_delay min -format slack_only -digits 1 > $report/hold_together_$corner.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $report/setup_paths_together_$corner.txt
set done [open $report/run_$corner.txt w]
puts $done "run $run"
puts $done "top $top_netlist"
puts $done "tile $tile_netlist"
puts $done "spef $top_spef $tile_spef"
puts $done "tiles [llength $tiles]"
puts $done "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
close $done
