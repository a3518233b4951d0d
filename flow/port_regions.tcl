# Bands along the stream pin edges that hold the first input and last output registers
# Left to the placer, the output registers sat next to the beat registers in the middle of the strip, and the
# 300 um from there to the east pins cost the output ports 60 ps. The band spans the strip's height.

set block [ord::get_db_block]
set die [$block getDieArea]
set strip_bottom [$die yMin]
set strip_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bic_tile"} continue
    set box [$inst getBBox]
    if {[$box yMax] < ([$die yMin] + [$die yMax]) / 2} {
        set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
    } else {
        set strip_top [expr {min($strip_top, [$box yMin])}]
    }
}

foreach {edge width patterns} $port_regions {
    set band [ord::microns_to_dbu $width]
    set margin [ord::microns_to_dbu 1.0]
    if {$edge eq "west"} {
        set x0 [expr {[$die xMin] + $margin}]
        set x1 [expr {$x0 + $band}]
    } else {
        set x1 [expr {[$die xMax] - $margin}]
        set x0 [expr {$x1 - $band}]
    }
    set region [odb::dbRegion_create $block ${edge}_port_registers]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {$strip_bottom + $margin}] $x1 [expr {$strip_top - $margin}]
    set group [odb::dbGroup_create $region ${edge}_port_registers]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "port regions: nothing matches $patterns" }
    puts "port regions: $members registers in the $edge band, [format %.1f $width] um wide"
}
