# GDS for flow/gds.tcl: laypnr writes the database with the cells' layouts, and the memories have none
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells [concat $::env(CELL_GDS) $::env(MACRO_GDS)] \
    -allow_empty {fake.*} $::env(GDS)
