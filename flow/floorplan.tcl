# Floorplan: outline, rows, tracks, pins, taps, power grid and scan flops

# The stage is not timed: the scan swap replaces every flop, and exceptions on the old cells would be lost
set untimed 1
source [file join [file dirname [info script]] load.tcl]
set out $::env(STAGE_DIR)

# Outline and rows, which run up to the die's edges
set die [exec $::env(PYTHON) $::env(FLOW_DIR)/place_objects.py $::env(LEVEL) outline]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros and pins, placed by the floorplan script from the objects that it finds
write_def $out/outline.def
exec $::env(PYTHON) $::env(FLOW_DIR)/place_objects.py $::env(LEVEL) $out/outline.def $out/objects.tcl
source $out/objects.tcl
source $::env(FLOW_DIR)/keep_out.tcl
foreach box $row_keep_out {
    ::keep_out {*}$box
}

# Scan flops in place of the plain ones
source $::env(FLOW_DIR)/scan_swap.tcl

# Rows cut around the macros, taps and end caps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# Power grid
source $::env(FLOW_DIR)/grid_$::env(LEVEL).tcl
pdngen
source $::env(FLOW_DIR)/clip_grid.tcl
clip_grid_to_die $grid_pin_layers

report_design_area
write_db $out/floorplan.odb
write_def $out/floorplan.def
