# Removes the rows from a box in um, so that no cell and no tap is placed in it

proc ::keep_out {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set left [ord::microns_to_dbu $x0]
    set bottom [ord::microns_to_dbu $y0]
    set right [ord::microns_to_dbu $x1]
    set top [ord::microns_to_dbu $y1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} continue
        set name [$row getName]
        set site [$row getSite]
        lassign [$row getOrigin] row_x row_y
        set orient [$row getOrient]
        set step [$row getSpacing]
        set count [$row getSiteCount]
        odb::dbRow_destroy $row

        # Pieces west and east of the box, on whole sites
        set west [expr {max(0, min($count, ($left - $row_x) / $step))}]
        set east_start [expr {max(0, min($count, ($right - $row_x + $step - 1) / $step))}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $step
        }
        if {$east_start < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$row_x + $east_start * $step}] $row_y $orient \
                HORIZONTAL [expr {$count - $east_start}] $step
        }
    }
}
