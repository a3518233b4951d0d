# Timing repair on the routed layout, with its own routing (ECO)

set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/route.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Before
# Without -for_timing the timer sees no wires until the next read of parasitics.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Output port registers moved toward their pins, before the clocks are checked again
if {[info exists eco_port_register_moves] && [llength $eco_port_register_moves]} {
    source $::env(FLOW_DIR)/port_register_moves.tcl
}

# Registers that the routed tree clocks late
# The tree stage raises late registers on estimated wires, and some leaves come out later once routed and
# extracted. Registers over the level's limits take their clock one level higher, as in the tree stage, and the
# clock nets that changed are routed again before the rounds repair what the earlier clocks move. As in the tree
# stage, only leaves with a port register move whole: moving all 28 mostly late leaves of the top of commit
# 530ecac whole put 18 more buffers on clknet_9_3__f_clk, and a port register went from within 20 ps of the mean to
# 40.8 ps after it at SS.
if {[info exists eco_late_register_limit]} {
    source $::env(FLOW_DIR)/port_clock.tcl
    report_port_registers clk
    global_route -start_incremental
    set late_nets [raise_late_registers clk $eco_late_register_limit $eco_late_port_register_limit]
    foreach net $late_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_port_registers clk
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Extra hold margin on the level's listed input ports, for the rounds only
if {[info exists eco_input_hold_extra]} {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$eco_input_hold_extra}] [get_ports $eco_input_hold_ports]
    report_worst_slack -min -digits 1
}

# Extra setup margin on the level's listed output ports, for the rounds and the rest of this stage. The port's
# budget is read from its path, and the margin is added to it.
if {[info exists eco_output_setup_extra]} {
    foreach port $eco_output_setup_ports {
        with_output_to_variable text {report_checks -to [get_ports $port] -path_delay max -format full -digits 4}
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+output external delay} $text -> delay]} {
            error "no output budget of $port in its path"
        }
        set_output_delay {*}[at_mean_arrival clk] -max [expr {-$delay + $eco_output_setup_extra}] [get_ports $port]
        puts [format "output budget of %s for the rounds: %.1f ps" $port [expr {-$delay + $eco_output_setup_extra}]]
    }
    report_worst_slack -max -digits 1
}

# Repair rounds
if {$eco_rounds > 0} {
    source $::env(ECO_HOOK)
    global_connect
    source $::env(FLOW_DIR)/check_supplies.tcl
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Hold buffers that only cost setup
# Hold repair buffers a register's input first and its short side branches later, so a buffer at the input can
# end up delaying a long path that no longer needs it for hold. Buffers on paths within the limit of setup are
# taken out, worst setup first, where hold keeps its own limit without them.
if {[info exists eco_trim_setup_limit]} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    global_route -start_incremental
    set block [ord::get_db_block]
    set candidates {}
    foreach cell [get_cells -quiet hold*] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[llength $output] != 1} continue
        set slack [get_property $output slack_max]
        if {$slack < $eco_trim_setup_limit} {
            lappend candidates [list $slack [get_full_name $cell]]
        }
    }
    set trimmed 0
    set loads {}
    foreach candidate [lsort -real -index 0 $candidates] {
        set name [lindex $candidate 1]
        set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set delay 0.0
        foreach edge {rise fall} {
            set step [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]
            set delay [expr {max($delay, $step)}]
        }
        if {[get_property $output slack_min] - $delay < $eco_trim_hold_limit} continue
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            lappend loads [list [get_full_name [get_cells -of_objects $load]] [get_property $load lib_pin_name]]
        }
        remove_buffers [list $name]
        incr trimmed
    }
    foreach load [lsort -unique $loads] {
        set cell [$block findInst [lindex $load 0]]
        if {$cell eq "NULL"} continue
        set net [[$cell findITerm [lindex $load 1]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold buffers taken out: $trimmed of [llength $candidates] on paths within $eco_trim_setup_limit ps of setup"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Threshold flavour on the last setup paths
# The rounds can end short of their setup margin (on the top's tree that follows commit 0130aeb they stopped on
# the in_ready port path, which the layout tool reads some 50 ps worse than sign-off, and left a path of the
# forward network at -4.8 ps in the final stage's reading). Cells on the worst path to each register endpoint
# still under the margin then take the fastest threshold flavour of the same cell, which has the same footprint
# and pins, so no wire changes. A swap goes back where it leaves a hold check of the cell's outputs under the hold
# margin. Output ports are left to the rounds, since this session misreads their budgets.
if {[info exists eco_swap_flavor]} {
    set block [ord::get_db_block]
    set barred [lsort -unique [lmap lib_cell [get_lib_cells -quiet $dont_use] {get_name $lib_cell}]]
    set swapped {}
    set undone 0
    set paths 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $eco_setup_margin -sort_by_slack] {
        if {![llength [get_cells -quiet -of_objects [get_property $path endpoint]]]} continue
        incr paths
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {![llength $cell]} continue
            set name [get_full_name $cell]
            if {[dict exists $swapped $name]} continue
            set inst [$block findInst [string map {\\ ""} $name]]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> base flavor]} continue
            set faster_name $base$eco_swap_flavor
            if {$flavor eq $eco_swap_flavor || $faster_name in $barred} continue
            set faster [[ord::get_db] findMaster $faster_name]
            if {$faster eq "NULL"} continue
            $inst swapMaster $faster
            dict set swapped $name $master
        }
    }
    dict for {name master} $swapped {
        set worst [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            get_property $pin slack_min}]]
        if {$worst < $eco_hold_margin} {
            [$block findInst [string map {\\ ""} $name]] swapMaster [[ord::get_db] findMaster $master]
            incr undone
        }
    }
    puts "threshold flavour: [dict size $swapped] cells on $paths register paths under $eco_setup_margin ps to\
        $eco_swap_flavor, $undone back for hold"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Nets whose wires close a loop
# The router can leave a net whose wires close a loop (clknet_leaf_11_clk on the top of commit 530ecac, at the
# pin of a clock gate), which the routing check counts as a fault. Routed afresh in place, before the rounds,
# that net came back with the same loop. After the rounds, with its driver moved eight sites and placed legally
# again, which put it back on its own site, it routed without one.
source $::env(LOOP_HOOK)
set loop_nets [wiring_loop_nets]
if {[llength $loop_nets]} {
    global_route -start_incremental
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    foreach net $loop_nets {
        puts "wires of [$net getName] close a loop"
        odb::dbWire_destroy [$net getWire]
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        $driver setLocation [expr {$x + 8 * $site_width}] $y
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
    puts "nets whose wires close a loop, after routing them again: [llength [wiring_loop_nets]]"
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

if {[info exists eco_late_register_limit]} {
    report_port_registers clk
}

write_db $out/eco.odb
