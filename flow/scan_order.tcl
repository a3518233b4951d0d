# Scan flops by location, their order in a chain, and the links; both levels stitch with these

# Scan flops with their centres: {inst x y}
proc ::scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $flops
}

# Order within one stripe: up the west half, down the east half, in bands that alternate direction
proc ::stitch_order {stripe band} {
    set stripe [lsort -integer -index 1 $stripe]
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

# Links the flops from the net that feeds the first scan input, and returns the net of the last output
proc ::stitch_chain {block order previous} {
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
    return $previous
}

# The net of a scan input port, made if the netlist left the port unconnected
proc ::scan_input_net {block chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "scan stitch: no scan_in\[$chain\]" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    return $net
}

# Connects a scan output port to a net, after taking it off the tie cell that the netlist gave it
proc ::connect_scan_output {block chain net} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "scan stitch: no scan_out\[$chain\]" }
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set cell [$iterm getInst]
                if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
            }
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}
