# Port registers' clock: gates in front of port registers taken higher up the tree, and the spread of the port
# registers' clock arrival around their mean, which the port budgets count from

# Port registers: those that the stream ports (in_*, out_*) and the scan chains' ends (scan_in*, scan_out*) reach
# or come from without a register between, clocked by the clock given. The chains' ends are timed in the functional
# mode too, and a chain can end on a register of either clock.
proc port_registers {clock} {
    set inputs [get_ports -quiet -filter "direction == input" {in_* out_* scan_in*}]
    set outputs [get_ports -quiet -filter "direction == output" {in_* out_* scan_out*}]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    }
    set clocked {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
    set pins {}
    foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        set pin [get_pins -quiet "$cell/CLK"]
        if {[llength $pin] && [dict exists $clocked [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock arrival at a register's clock pin at one corner, midway between its early and late arrival, in ps
proc register_clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set number {[-+0-9.eE]+}
    if {![regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# Spread of the port registers' clock arrival around the mean arrival at all the clock's registers (macros and
# clock gates aside), which the port budgets count from, at each corner, in ps
proc report_port_registers {clock} {
    set pins [port_registers $clock]
    if {![llength $pins]} {
        puts "port registers: none"
        return
    }
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        lappend registers $pin
    }
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [register_clock_arrival $pin $clock $corner]}]
        }
        set mean [expr {$sum / [llength $registers]}]
        set worst 0.0
        set worst_pin [lindex $pins 0]
        foreach pin $pins {
            set deviation [expr {[register_clock_arrival $pin $clock $corner] - $mean}]
            if {abs($deviation) > abs($worst)} {
                set worst $deviation
                set worst_pin $pin
            }
        }
        puts [format "port registers of %s at %s: %d, mean clock arrival of %d registers %.1f ps, furthest %+.1f ps at %s" \
            $clock $corner [llength $pins] [llength $registers] $mean $worst [get_full_name $worst_pin]]
    }
}

# A clock gate of port registers hangs on a leaf of the register tree and drives a tree of its own, so its
# registers come a gate and a few buffers after the other port registers. Each gate listed with a number of
# levels takes its clock that many buffers higher up the tree.
proc raise_port_gates {gates} {
    set block [ord::get_db_block]
    foreach {name levels} $gates {
        set gate [$block findInst $name]
        if {$gate eq "NULL"} {
            error "port clock gate $name not found"
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        set level 0
        while {$level < $levels} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
            incr level
        }
        if {$level != $levels} {
            error "port clock gate $name: only $level of $levels buffers above it"
        }
        $clock_pin disconnect
        $clock_pin connect $net
        puts "port clock gate: $name from [$net getName], $level levels higher"
    }
}

# Clock arrival at the slow corner of every register of a clock, macros, memories and clock gates aside, as a dict
# by the clock pin's name, with its mean
proc register_arrivals {clock} {
    set arrivals {}
    set sum 0.0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {[get_property $cell is_macro] || [string match ICG* $master] || $master in $::memory_masters} continue
        set arrival [register_clock_arrival $pin $clock slow]
        dict set arrivals [string map {\\ ""} [get_full_name $pin]] $arrival
        set sum [expr {$sum + $arrival}]
    }
    return [list $arrivals [expr {$sum / [dict size $arrivals]}]]
}

# Clock buffers of the tree below a net, each with its depth, its registers' mean deviation from the mean arrival
# and the largest slew at the slow corner at the pins that it drives
proc clock_branches {net depth arrivals mean} {
    set count 0
    set sum 0.0
    set branches {}
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        set key [string map {\\ ""} $name]
        if {[dict exists $arrivals $key]} {
            incr count
            set sum [expr {$sum + [dict get $arrivals $key] - $mean}]
            continue
        }
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            set output [$inst findITerm GCLK]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        lassign [clock_branches [$output getNet] [expr {$depth + 1}] $arrivals $mean] below_count below_sum below
        incr count $below_count
        set sum [expr {$sum + $below_sum}]
        lappend branches {*}$below
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $count > 0} {
        lappend branches [list [$driver getInst] $depth $count [expr {$sum / $count}] $slew]
    }
    return [list $count $sum $branches]
}

# A late branch that starts with a buffer driving a single buffer beside it loses the first of the two, which
# takes the whole branch one buffer earlier and leaves the load on the net above it as it was. The tree builder
# strings such pairs where it pads a branch to the depth of the others. On the top's tree of commit 0130aeb the
# branch above 187 registers of the sequencer came 37.8 ps after the mean at the slow corner and that above 347
# registers of the APB block's clk half and the tap stage 35.6 ps after it, each below a pair. Buffers whose
# registers come more than the limit after the mean on average, and whose one load is a buffer or clock gate
# within the distance, go, the shallowest first, in rounds with the timing read again between them. Returns the
# number of buffers taken out.
proc skip_late_buffers {clock limit distance {rounds 8}} {
    set block [ord::get_db_block]
    set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set skipped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [register_arrivals $clock] arrivals mean
        lassign [clock_branches $root 0 $arrivals $mean] count sum branches
        set candidates {}
        foreach branch $branches {
            lassign $branch inst depth registers deviation slew
            if {$deviation <= $limit || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$output getITerms] {
                expr {[$iterm isOutputSignal] ? "" : $iterm}}] ""]
            if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0} continue
            set load [lindex $loads 0]
            set load_master [[[$load getInst] getMaster] getName]
            if {![string match BUF* $load_master] && ![string match ICG* $load_master]} continue
            lassign [$inst getLocation] x y
            lassign [[$load getInst] getLocation] load_x load_y
            if {abs($x - $load_x) + abs($y - $load_y) > $distance * [$block getDbUnitsPerMicron]} continue
            lappend candidates [list $inst $depth $registers $deviation $load]
        }
        if {![llength $candidates]} break
        set shallowest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
        foreach candidate $candidates {
            lassign $candidate inst depth registers deviation load
            if {$depth != $shallowest} continue
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            puts [format "late branch %s: %d registers %+.1f ps after the mean of %.1f ps on average, %s taken out, %s from %s" \
                [$inst getName] $registers $deviation $mean [[$inst getMaster] getName] \
                [[$load getInst] getName] [$input getName]]
            $load disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            $load connect $input
            incr skipped
        }
        estimate_parasitics -placement
    }
    puts "late branches: $skipped buffers taken out"
    return $skipped
}

# A late branch whose buffer drives its wire with a slow edge takes a stronger buffer. The tree builder sized some
# buffers of long nets in the top's late branches small: on the layout of commit 0130aeb a BUFx4 drove 173 um
# (half perimeter) to two buffers with a slew of 120 ps at its far pin at SS, above the 347 registers named
# above. Buffers whose registers come more than the limit after the mean on average, and whose
# pins see more than the slew limit, take the next size of the level's clock buffers, the shallowest first, in
# rounds with the timing read again between them. Returns the buffers resized.
proc size_late_branches {clock limit slew_limit {rounds 8}} {
    set block [ord::get_db_block]
    set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set resized {}
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [register_arrivals $clock] arrivals mean
        lassign [clock_branches $root 0 $arrivals $mean] count sum branches
        set candidates {}
        foreach branch $branches {
            lassign $branch inst depth registers deviation slew
            set master [[$inst getMaster] getName]
            set size [lsearch -exact $::clock_buffers $master]
            if {$size < 0 || $size == [llength $::clock_buffers] - 1} continue
            if {$deviation <= $limit || $slew <= $slew_limit} continue
            lappend candidates $branch
        }
        if {![llength $candidates]} break
        set shallowest [tcl::mathfunc::min {*}[lmap branch $candidates {lindex $branch 1}]]
        foreach branch $candidates {
            lassign $branch inst depth registers deviation slew
            if {$depth != $shallowest} continue
            set master [[$inst getMaster] getName]
            set bigger [lindex $::clock_buffers [expr {[lsearch -exact $::clock_buffers $master] + 1}]]
            $inst swapMaster [[ord::get_db] findMaster $bigger]
            lappend resized [$inst getName]
            puts [format "late branch %s: %d registers %+.1f ps after the mean of %.1f ps on average, slew %.1f ps, %s to %s" \
                [$inst getName] $registers $deviation $mean $slew $master $bigger]
        }
        estimate_parasitics -placement
    }
    puts "late branches: [llength $resized] buffers resized"
    return $resized
}

# Sinks of a clock net other than buffers and clock gates, that is the registers that an earlier raise put on it
proc net_registers {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
            incr count
        }
    }
    return $count
}

# Registers that the tree leaves more than a limit after the mean arrival at the slow corner take their clock one
# level higher. The tree builder balances each leaf net on its own, and a leaf that it left deep sets the spread of
# arrivals over both levels. Port registers take the second limit where one is given, since their budgets count
# from the mean. Returns the clock nets that lost or gained a pin.
#
# Where most registers of a leaf are late, the leaf's buffer takes its input from the net above its driver, which
# moves the whole leaf one buffer earlier for one pin of load. Moving a whole cluster of registers onto the net
# above their leaves instead overloaded that net's buffer and made them later (layout of commit 254ff10: 229
# registers onto one net, port registers up to 92 ps after the mean). Only leaves with a port register move whole:
# in the tree stage, raising every mostly late leaf took 40 ps from long input paths into the beat registers, which
# placement-time repair had timed against their late clock (-71 ps on the routed layout), and in the routed
# repair it loaded the nets above them with the moved buffers. Single registers move onto the net above their leaf
# buffer, port registers first and each kind the latest first, until the net carries raise_load_limit registers,
# those of earlier raises included, and only where the net's slew at the leaf buffer stays within raise_slew_limit
# at the slow corner, since the register then sees that edge. The tree stage and the routed repair of the layout of
# commit 0130aeb each put six on one BUFx8 net, whose far pins then saw a clock slew of 108.7 ps at TT in
# sign-off, against 60 ps allowed; with the load counted, a register 149 um from that net's buffer still read
# 88.1 ps at SS on a trial layout.
proc raise_late_registers {clock limit {port_limit ""}} {
    set ports {}
    foreach pin [port_registers $clock] {
        dict set ports [get_full_name $pin] 1
    }
    set registers {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {[get_property $cell is_macro] || [string match ICG* $master] || $master in $::memory_masters} continue
        lappend registers $pin [register_clock_arrival $pin $clock slow]
    }
    set sum 0.0
    foreach {pin arrival} $registers {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / ([llength $registers] / 2)}]

    # Late registers, the latest first, by leaf net
    set late {}
    foreach {pin arrival} $registers {
        set name [get_full_name $pin]
        set kind register
        set allowed $limit
        if {[dict exists $ports $name]} {
            set kind "port register"
            if {$port_limit ne ""} {
                set allowed $port_limit
            }
        }
        if {$arrival - $mean > $allowed} {
            lappend late [list $name $kind [expr {$arrival - $mean}]]
        }
    }
    # Port registers first, since their budgets count from the mean, then the rest, each the latest first
    set late [lsort -real -decreasing -index 2 $late]
    set late [concat [lsearch -all -inline -exact -index 1 $late "port register"] \
        [lsearch -all -inline -exact -index 1 $late register]]
    set block [ord::get_db_block]
    set by_leaf {}
    foreach entry $late {
        set leaf [[$block findITerm [lindex $entry 0]] getNet]
        dict lappend by_leaf [$leaf getName] $entry
    }

    # Mostly late leaves with a port register, whole
    set raised 0
    set nets {}
    set raised_leaves {}
    dict for {leaf_name entries} $by_leaf {
        set leaf [$block findNet $leaf_name]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set sinks [expr {[llength [$leaf getITerms]] - 1}]
        if {4 * [llength $entries] < 3 * $sinks} continue
        if {[lsearch -exact -index 1 $entries "port register"] < 0} continue
        set input [[$driver getInst] findITerm A]
        set parent [$input getNet]
        set above [$parent getFirstOutput]
        if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
        set grand [[[$above getInst] findITerm A] getNet]
        $input disconnect
        $input connect $grand
        dict set raised_leaves $leaf_name 1
        incr raised [llength $entries]
        lappend nets $parent $grand
        puts [format "late leaf %s: %d of %d pins late, up to %+.1f ps after the mean of %.1f ps, buffer %s from %s" \
            $leaf_name [llength $entries] $sinks [lindex $entries 0 2] $mean [[$driver getInst] getName] \
            [$grand getName]]
    }

    # Single registers
    set added {}
    foreach entry $late {
        lassign $entry name kind deviation
        set iterm [$block findITerm $name]
        set leaf [$iterm getNet]
        if {[dict exists $raised_leaves [$leaf getName]]} continue
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            puts [format "late %s %s: %+.1f ps, no buffer above it" $kind $name $deviation]
            continue
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set leaf_input [get_pins -quiet "[[$driver getInst] getName]/A"]
        if {![llength $leaf_input]} {
            puts [format "late %s %s: %+.1f ps, left on its leaf, no timing at its buffer's input" $kind $name $deviation]
            continue
        }
        set slew [get_property $leaf_input slew_max]
        if {$slew > $::raise_slew_limit} {
            puts [format "late %s %s: %+.1f ps, left on its leaf, %s has a slew of %.1f ps at its buffer" $kind $name \
                $deviation [$net getName] $slew]
            continue
        }
        if {![dict exists $added [$net getName]]} {
            dict set added [$net getName] [net_registers $net]
        }
        set count [dict get $added [$net getName]]
        if {$count >= $::raise_load_limit} {
            puts [format "late %s %s: %+.1f ps, left on its leaf, %s carries %d" $kind $name $deviation \
                [$net getName] $count]
            continue
        }
        dict set added [$net getName] [expr {$count + 1}]
        $iterm disconnect
        $iterm connect $net
        incr raised
        lappend nets $leaf $net
        puts [format "late %s %s: %+.1f ps after the mean of %.1f ps, clock from %s" $kind $name $deviation $mean \
            [$net getName]]
    }
    puts "late registers: $raised raised"
    return [lsort -unique $nets]
}
