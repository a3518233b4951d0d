# Flat timing of bic_top with its sixteen tile copies, and clk insertion and skew over both levels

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

set top_netlist [need TOP_NETLIST]
set tile_netlist [need TILE_NETLIST]
set sdc [need TOP_SDC]
set report [need REPORT]
set run [need RUN]
set spefs [dict create slow [list [need TOP_SPEF_SLOW] [need TILE_SPEF_SLOW]] fast [list [need TOP_SPEF_FAST] [need TILE_SPEF_FAST]]]
must_exist [list $top_netlist $tile_netlist $sdc {*}[dict get $spefs slow] {*}[dict get $spefs fast]]

# Corners
# The memories have a typical view only, which serves both corners
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
    foreach lib [concat [need $variable] [need SRAM_LIBS]] {
        must_exist [list $lib]
        read_liberty -corner $corner $lib
    }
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
proc read_parasitics {spefs tiles} {
    foreach corner {slow fast} {
        lassign [dict get $spefs $corner] top_spef tile_spef
        read_spef -corner $corner $top_spef
        foreach tile $tiles {
            read_spef -corner $corner -path [get_full_name $tile] $tile_spef
        }
    }
}
read_parasitics $spefs $tiles

# The SDC's port budgets count from the mean clock arrival, which needs the parasitics, and its loads need them
# read again afterwards
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set clock_tree_built 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics $spefs $tiles

# Reports, one file each, read by flat_timing.py
file mkdir $report
foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -format slack_only -digits 1 > $report/setup_$corner.txt
    report_checks -scenes $corner -path_delay min -format slack_only -digits 1 > $report/hold_$corner.txt
    report_clock_latency -clocks clk -scenes $corner -include_internal_latency -digits 1 > $report/latency_$corner.txt
}
report_checks -scenes slow -path_delay max -group_path_count 10 -format end -digits 1 > $report/setup_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format end -digits 1 > $report/hold_paths.txt
set done [open $report/run.txt w]
puts $done "run $run"
puts $done "top $top_netlist"
puts $done "tile $tile_netlist"
puts $done "spef [dict get $spefs slow] [dict get $spefs fast]"
puts $done "tiles [llength $tiles]"
close $done
