# Scan stitch by location: the flops are split into stripes from west to east, one chain a stripe. Each chain
# climbs the west half of its stripe and comes down the east half, so it starts and ends near the pins.

set block [ord::get_db_block]
set chain_count $scan_chains
set band [ord::microns_to_dbu 4.0]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} { error "scan stitch: $total scan flops for $chain_count chains" }

# Order within one stripe: up the west half, down the east half, in bands that alternate direction
proc ::stitch_order {stripe band} {
    set half [expr {[llength $stripe] / 2}]
    set west [lrange $stripe 0 [expr {$half - 1}]]
    set east [lrange $stripe $half end]
    set order {}
    foreach side [list $west $east] direction {up down} {
        set rows {}
        foreach flop $side {
            dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$turn % 2} { set row [lreverse $row] }
            lappend order {*}$row
            incr turn
        }
    }
    return $order
}

# Disconnects a scan output from whatever drives it in the netlist, a tie cell at most
proc ::free_scan_output {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
        }
        odb::dbNet_destroy $net
    }
}

# Stitch each chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$total * $chain / $chain_count}]
    set last [expr {$total * ($chain + 1) / $chain_count - 1}]
    set order [::stitch_order [lrange $flops $first $last] $band]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no port for chain $chain" }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $output connect $previous
        }
    }
    ::free_scan_output $block $scan_out
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order] flops"
}
