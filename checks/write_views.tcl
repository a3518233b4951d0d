# Netlist and estimated parasitics of a placed or routed level, from its DEF

set level $::env(LEVEL)
set def $::env(DEF)
set out $::env(OUT)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
    read_liberty $lib
}
read_def $def

# The layout's stitched netlist, without physical cells
set physical [list]
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} { lappend physical [$cell getName] }
    }
}
write_verilog -remove_cells $physical $out/$level.v

# Wires from the placement, with the kit's layer values
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $out/$level.spef
puts "views: $out/$level.v $out/$level.spef from $def"
