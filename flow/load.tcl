# Kit, memories and constraints for one layout session; stages source this first

source [file join [file dirname [info script]] settings $::env(LEVEL).tcl]

# Physical views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Timing views
# The slow corner times setup and the fast one hold, unless a stage names its own corner. Memories have a
# typical view only, which serves every corner.
if {![info exists corners]} {
    set corners {slow fast}
}
define_corners {*}$corners
foreach corner $corners {
    set kind [string toupper $corner]
    foreach lib [concat $::env(${kind}_LIBS) $::env(MACRO_${kind}_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# Design
if {[info exists from_db]} {
    read_db $from_db
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
}

# Constraints
# Scan enable stays free, so the shift paths from flop to flop are timed and get hold repair. The layout
# leaves its own setup paths alone, since it is held low in the functional mode and moves only at the 10 ns
# shift clock, but the timing views keep them. The tree stage reads them again once the tree stands, because
# the port budgets then count from the registers' mean clock arrival.
proc ::read_constraints {} {
    read_sdc $::env(SDC)
    unset_case_analysis [get_ports scan_en]
    if {![info exists ::timing_view]} {
        set_false_path -setup -from [get_ports scan_en]
    }
}
if {![info exists untimed]} {
    ::read_constraints
    if {[info exists ::clock_tree_built]} {
        set_propagated_clock [all_clocks]
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# Repair settings of the level
source $::env(REPAIR_HOOK)
