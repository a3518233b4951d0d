# Synthesis of one level for gatesyn; words: TOP OUT_DIR SDC, then the sources
lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries, slow corner
# The standard cells come first, since the first file sets the units (ps, fF) and macros are in ns and pF.
read_liberty $::env(SLOW_LIBS)
if {[info exists ::env(MACRO_LIBS)] && $::env(MACRO_LIBS) ne ""} {
    read_liberty $::env(MACRO_LIBS)
}

# Cells kept out
# Plain flops without a scan twin, latches, scan flops (the scan swap inserts those) and the kit's tiny
# drives, which crowd the pins. Clock gates come from the RTL alone, since no gating is inferred.
set_dont_use {DFFHQx4* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} { set boxes $::env(SYNTH_BLACKBOXES) }
set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources

# Registers as written
# Every register of the RTL keeps a flop under its own name and polarity, which the RTL checks and the
# equivalence proof pair by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Layout estimate
# At the top the estimate of wires and clock that adders are sized against was some 60 ps kinder than the
# layout to the network stages, so the top is built against a derated estimate (0.1 took the worst
# synthesis slack from -84 to -7 ps for 0.5% of area). The tile meets its clock as it is.
set estimate_derate [dict create bic_tile 0 bic_top 0.1]
if {[dict get $estimate_derate $top] > 0} {
    set_layout_estimate -figures [list derate [dict get $estimate_derate $top]]
}

# Build
synthesize -effort high -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
