# Clock tree, constraints again on the built tree, setup and hold repair

set from_db $::env(PREVIOUS_DIR)/place.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree's wires run on M5 at 19.
set_wire_rc -clock -layer M5

# Memory clock pins
# Left on the clock, the memories would get a macro tree of their own, clocked well before the registers that
# talk to them. They join the register tree after it is built. A memory whose clock comes through a gate of its
# own joins by that gate's clock pin.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $memory_masters} continue
    foreach pin $memory_clock_names {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate NULL
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match $memory_clock_gate [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
        }
        if {$gate ne "NULL"} {
            set clock_pin [$gate findITerm CLK]
            lappend memory_clock_pins $clock_pin [$clock_pin getNet] $iterm $gate
            $clock_pin disconnect
        } else {
            lappend memory_clock_pins $iterm [$iterm getNet] $iterm NULL
            $iterm disconnect
        }
    }
}

# Tree
estimate_parasitics -placement
source $::env(CLOCK_TREE_HOOK)

# Memory clock buffers
# Each memory clock pin gets a buffer of its own beside the pin, driven from the tree of its own gate some
# levels above the register leaf nearest to it. Hung on a leaf, the pin's 25 fF and the wire to it came 125 ps
# after the registers around it, and hold repair then put some 14,000 buffers into the memories' inputs. Taken
# from higher up, the memory is clocked a little ahead of its registers, which its 50 ps hold asks for.
set block [ord::get_db_block]
foreach {iterm net memory_pin gate} $memory_clock_pins {
    lassign [$memory_pin getAvgXY] found pin_x pin_y
    set best $net
    set best_distance inf
    set parent($net) ""
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo next]
        set registers 0
        foreach load [$next getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set below [[$inst findITerm Y] getNet]
                set parent($below) $next
                lappend todo $below
            } elseif {[string match *DF* $master]} {
                set registers 1
            }
        }
        set driver [$next getFirstOutput]
        if {!$registers || $driver eq "NULL"} continue
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $next
            set best_distance $distance
        }
    }
    set source $best
    for {set level 0} {$level < $memory_clock_levels && $parent($source) ne ""} {incr level} {
        set source $parent($source)
    }
    regsub -all {[][\\.]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_memory_$name]
    set output [odb::dbNet_create $block clknet_memory_$name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set outline [[$memory_pin getInst] getBBox]
    set step [ord::microns_to_dbu 3.0]
    set side -1
    set edge [$outline xMin]
    if {$pin_x > ([$outline xMin] + [$outline xMax]) / 2} {
        set side 1
        set edge [$outline xMax]
    }
    $buffer setLocation [expr {$edge + $side * $step}] $pin_y
    $buffer setPlacementStatus PLACED

    # A memory's own clock gate goes between its buffer and its pin, in a size that drives the pin
    if {$gate ne "NULL"} {
        $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
        $gate setLocation [expr {$edge + $side * $step}] $pin_y
        $gate setPlacementStatus PLACED
        $buffer setLocation [expr {$edge + 2 * $side * $step}] $pin_y
    }
    puts "memory clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$source getName], $level levels above [$best getName]"
    array unset parent
}
source $::env(FLOW_DIR)/clock_leaves.tcl

# Port register gates, taken higher up the tree where the level lists them
source $::env(FLOW_DIR)/port_clock.tcl
if {[info exists port_clock_gates]} {
    raise_port_gates $port_clock_gates
}

# Port budgets count from the registers' mean clock arrival, which exists only now
set ::clock_tree_built 1
::read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_port_registers clk

# Late branches lose a buffer of a pair, and those whose buffers drive a slow edge take stronger buffers, where
# the level sets the limits
if {[info exists late_skip_limit]} {
    skip_late_buffers clk $late_skip_limit $late_skip_distance
    report_port_registers clk
}
if {[info exists late_branch_limit]} {
    size_late_branches clk $late_branch_limit $late_branch_slew_limit
    report_port_registers clk
}

# Late registers, taken one level higher where the level sets a limit
if {[info exists late_register_limit]} {
    if {[info exists late_port_register_limit]} {
        raise_late_registers clk $late_register_limit $late_port_register_limit
    } else {
        raise_late_registers clk $late_register_limit
    }
    estimate_parasitics -placement
    report_port_registers clk
}

# Setup, then hold at both corners with a margin for routing and flat timing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

global_connect
source $::env(FLOW_DIR)/check_supplies.tcl

# Reports
estimate_parasitics -placement
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}
report_port_registers clk
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/cts_electrical.txt

write_db $out/cts.odb
write_def $out/cts.def
