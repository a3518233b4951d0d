# Hand-off views of one routed level at one corner
# Only this corner is loaded, since with several the fast view would get the slow clock-to-output.

set corners [list $::env(CORNER)]
set timing_view 1
set clock_tree_built 1
set from_db $::env(PREVIOUS_DIR)/final.odb
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)
set level $::env(LEVEL)
set name [dict get {slow SS typical TT fast FF} $::env(CORNER)]

# Parasitics
# OpenROAD extracts the DEF as sign-off does, once a level, and every corner reads that file. The router's own
# extraction reads more capacitance and leaves out the vias.
if {$name eq "SS"} {
    set ::env(EXTRACT_DEF) $::env(PREVIOUS_DIR)/final.def
    set ::env(EXTRACT_SPEF) $out/$level.spef
    exec openroad -threads $::env(THREADS) -no_splash -exit $::env(FLOW_DIR)/extract.tcl > $out/${level}_extract.log 2>@1
}
read_spef $out/$level.spef
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing model
set lib $out/${level}_$name.lib
write_timing_model -library_name ${level}_$name -cell_name $level $lib
set channel [open $lib]
set text [read $channel]
close $channel
set note "$level at $name, from the routed and extracted layout, port drive of 30 ps slew and no driving cell."
if {$::env(MACRO_NOTE) ne ""} {
    append note " $::env(MACRO_NOTE)"
}
if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} {
    error "no empty comment line in $lib"
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel

# Abstract and netlist, once a level
if {$name eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
    exec $::env(PYTHON) $::env(FLOW_DIR)/lef_pin_access.py $out/$level.lef $pin_edge_band {*}$pin_edge_layers

    set physical [list]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
}
