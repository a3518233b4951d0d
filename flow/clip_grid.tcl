# Power straps and power pins on the given layers end at the die's edges.
# The grid generator runs the straps of the top's pin layer 9 nm past the north and south edges, out to the outer
# edges of the first and last rows' rails, so the block's power pins reached outside its outline. Each strap and
# pin shape that crosses an edge is replaced by its part inside the die; shapes inside it are left alone.
proc clip_grid_to_die {layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x1 [$die xMin]
    set y1 [$die yMin]
    set x2 [$die xMax]
    set y2 [$die yMax]
    set clipped 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [lsearch -exact $layers [[$box getTechLayer] getName]] < 0} {
                    continue
                }
                if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                    continue
                }
                if {[$box getDY] > [$box getDX]} {
                    set direction $odb::dbSBox_VERTICAL
                } else {
                    set direction $odb::dbSBox_HORIZONTAL
                }
                odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], $x1)}] [expr {max([$box yMin], $y1)}] \
                    [expr {min([$box xMax], $x2)}] [expr {min([$box yMax], $y2)}] [$box getWireShapeType] $direction
                odb::dbSBox_destroy $box
                incr clipped
            }
        }
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL"} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set outside 0
            set shapes {}
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[lsearch -exact $layers [$layer getName]] >= 0 &&
                    ([$box xMin] < $x1 || [$box yMin] < $y1 || [$box xMax] > $x2 || [$box yMax] > $y2)} {
                    set outside 1
                }
                lappend shapes [list $layer [expr {max([$box xMin], $x1)}] [expr {max([$box yMin], $y1)}] \
                    [expr {min([$box xMax], $x2)}] [expr {min([$box yMax], $y2)}]]
            }
            if {!$outside} {
                continue
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes {
                odb::dbBox_create $bpin {*}$shape
            }
            $bpin setPlacementStatus $status
            incr clipped
        }
    }
    puts "clip_grid_to_die: $clipped strap or pin shapes on [join $layers {, }] cut back to the die"
}
