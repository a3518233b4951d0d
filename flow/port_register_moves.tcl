# Output port registers moved toward their pins on the routed layout (ECO)
#
# eco_port_register_moves holds pairs of an output port and an x position in um. The register that drives the
# port through buffers and inverters moves to that x at its own y, with the cells of its exclusive next-state
# logic (whose outputs feed nothing else) and the buffers and inverters that it drives, where they lie within
# eco_move_radius um of it, so that the group keeps its shape. The buffers on the group's connections to the rest
# of the layout, which were placed for the old place, are taken out: those that feed only the group, and all
# that it drives. The register takes its clock from the leaf of its clock within eco_move_leaf_distance um whose
# registers come nearest the mean clock arrival. Legalizing moves some neighbours; the nets of every cell that
# moved, of the buffers taken out and of both clock leaves are routed again, and the repair rounds that follow
# buffer the new wires.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/port_clock.tcl

proc ::move_location {name} {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc ::move_driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { return {} }
    return [get_cells -of_objects $drivers]
}

proc ::move_single_input {cell} {
    expr {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1 && ![get_property $cell is_sequential]}
}

proc ::move_is_buffer {cell} {
    expr {[::move_single_input $cell] && [string match BUF* [get_property $cell ref_name]]}
}

proc ::move_loads {cell} {
    set loads {}
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend loads [get_cells -of_objects $load]
        }
    }
    return $loads
}

proc ::move_drives_port {cell} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} { return 1 }
    }
    return 0
}

proc ::move_port_register {port} {
    set cell [::move_driver_cell [get_ports $port]]
    while {[llength $cell] && ![get_property $cell is_sequential]} {
        if {![::move_single_input $cell]} {
            error "port register moves: $port is driven by [get_full_name $cell], which is no buffer or inverter"
        }
        set cell [::move_driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {![llength $cell]} { error "port register moves: no register drives $port" }
    return $cell
}

proc ::move_near {name centre radius} {
    lassign [::move_location $name] x y
    expr {abs($x - [lindex $centre 0]) <= $radius && abs($y - [lindex $centre 1]) <= $radius}
}

# The register, its exclusive next-state logic near it and the buffers and inverters that it drives near it
proc ::move_group {register radius} {
    set centre [::move_location [get_full_name $register]]
    set group [list [get_full_name $register]]
    set data [get_pins -of_objects $register -filter "name == D"]
    if {[llength $data] != 1} { error "port register moves: [get_full_name $register] has no data pin D" }
    set inputs [list $data]
    set changed 1
    while {$changed} {
        set changed 0
        foreach pin $inputs {
            set cell [::move_driver_cell $pin]
            if {![llength $cell] || [get_property $cell is_sequential] || [::move_drives_port $cell]} continue
            set name [get_full_name $cell]
            if {$name in $group || ![::move_near $name $centre $radius]} continue
            set inside 1
            foreach load [::move_loads $cell] {
                if {[get_full_name $load] ni $group} { set inside 0 }
            }
            if {!$inside} continue
            lappend group $name
            lappend inputs {*}[get_pins -of_objects $cell -filter "direction == input"]
            set changed 1
        }
    }
    set drivers [list $register]
    while {[llength $drivers]} {
        set next {}
        foreach cell $drivers {
            foreach load [::move_loads $cell] {
                set name [get_full_name $load]
                if {$name in $group || ![::move_single_input $load] || ![::move_near $name $centre $radius]} continue
                lappend group $name
                lappend next $load
            }
        }
        set drivers $next
    }
    return $group
}

# Buffers on the group's connections, traced through buffers from the group: on the input side those whose every
# load is in the group or already taken, on the output side all of them
proc ::move_connection_buffers {group} {
    set behind {}
    set frontier {}
    foreach name $group { lappend frontier [get_cells $name] }
    while {[llength $frontier]} {
        set next {}
        foreach cell $frontier {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set driver [::move_driver_cell $input]
                if {![llength $driver] || ![::move_is_buffer $driver]} continue
                set name [get_full_name $driver]
                if {$name in $group || $name in $behind} continue
                set inside 1
                foreach load [::move_loads $driver] {
                    set load_name [get_full_name $load]
                    if {$load_name ni $group && $load_name ni $behind} { set inside 0 }
                }
                if {!$inside} continue
                lappend behind $name
                lappend next $driver
            }
            foreach load [::move_loads $cell] {
                if {![::move_is_buffer $load]} continue
                set name [get_full_name $load]
                if {$name in $group || $name in $behind} continue
                lappend behind $name
                lappend next $load
            }
        }
        set frontier $next
    }
    return $behind
}

# Of the clock's leaf nets whose driver lies within distance um of a point, the one whose registers' clock
# arrival at the slow corner comes nearest the mean arrival of all the clock's registers
proc ::move_leaf {clock point distance mean} {
    set best ""
    set best_gap 1e30
    foreach net [$::block getNets] {
        if {![string match "clknet_leaf_*_${clock}" [$net getName]]} continue
        set driver ""
        set sink ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {$sink eq "" && [[$term getMTerm] getName] eq "CLK"} {
                set sink "[[$term getInst] getName]/CLK"
            }
        }
        if {$driver eq "" || $sink eq ""} continue
        lassign [$driver getLocation] x y
        set far [expr {abs([ord::dbu_to_microns $x] - [lindex $point 0]) + abs([ord::dbu_to_microns $y] - [lindex $point 1])}]
        if {$far > $distance} continue
        set gap [expr {abs([register_clock_arrival [get_pins $sink] $clock slow] - $mean)}]
        if {$gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    if {$best eq ""} { error "port register moves: no leaf net of $clock within $distance um of $point" }
    return [list $best $best_gap]
}

proc ::move_inst_nets {inst} {
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

global_route -start_incremental
set touched {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
}
foreach {port x} $eco_port_register_moves {
    set register [::move_port_register $port]
    set register_name [get_full_name $register]
    set group [::move_group $register $eco_move_radius]
    lassign [::move_location $register_name] old_x old_y
    set step [expr {$x - $old_x}]
    set behind [::move_connection_buffers $group]

    # Nets beside the buffers taken out, found again by their pins after the removal
    set beside {}
    foreach name $behind {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getName] ne $name} {
                    lappend beside [list [[$other getInst] getName] [[$other getMTerm] getName]]
                }
            }
        }
    }
    remove_buffers $behind
    foreach pin $beside {
        set inst [$block findInst [lindex $pin 0]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [lindex $pin 1]] getNet]
        if {$net ne "NULL"} { lappend touched $net }
    }

    foreach name $group {
        set inst [$block findInst $name]
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + [ord::microns_to_dbu $step]}] $bottom
        $inst setPlacementStatus PLACED
    }

    # Clock from a leaf of the same clock near the new place
    set clock_pin [[$block findInst $register_name] findITerm CLK]
    set old_leaf [$clock_pin getNet]
    set clock_name [lindex [regexp -inline {_([^_]+)$} [$old_leaf getName]] 1]
    lassign [register_arrivals $clock_name] arrivals mean
    lassign [::move_leaf $clock_name [list $x $old_y] $eco_move_leaf_distance $mean] new_leaf gap
    if {$new_leaf ne $old_leaf} {
        $clock_pin disconnect
        $clock_pin connect $new_leaf
    }
    lappend touched $old_leaf $new_leaf

    puts [format "port register moves: %s, %s and %d cells moved %.1f um in x, %d buffers of their connections taken out (%s), clock from %s (%.1f ps from the mean before), was %s" \
        $port $register_name [expr {[llength $group] - 1}] $step [llength $behind] [join $behind " "] \
        [$new_leaf getName] $gap [$old_leaf getName]]
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [$inst getLocation]} {
        lappend touched {*}[::move_inst_nets $inst]
        incr moved
    }
}
set rerouted 0
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "port register moves: $moved cells placed anew, $rerouted nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
