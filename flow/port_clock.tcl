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
# buffer, at most raise_load_limit of them onto one net, the latest first.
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
    set late [lsort -real -decreasing -index 2 $late]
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
        set count [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
        if {$count >= $::raise_load_limit} {
            puts [format "late %s %s: %+.1f ps, left on its leaf, %s has taken %d" $kind $name $deviation \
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
