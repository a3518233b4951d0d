# Scan stitch of the strip. The RTL already runs clk chain c through tiles 2c and 2c + 1 and on to
# scan_out[c]; each chain takes the strip's clk flops of its own tiles' quarter of the strip (north band for
# the north tiles) between the last tile and scan_out[c]. The pclk flops form chain 8 alone.

source $::env(FLOW_DIR)/scan_order.tcl

set block [ord::get_db_block]
set band [ord::microns_to_dbu 4.0]

# The clock port behind a clock pin, through clock gates
proc ::clock_root {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set domain [dict create clk {} pclk {}]
foreach flop [::scan_flops $block] {
    set root [::clock_root [[lindex $flop 0] findITerm CLK]]
    if {![dict exists $domain $root]} { error "scan stitch: [[lindex $flop 0] getName] is clocked from '$root'" }
    dict lappend domain $root $flop
}

# clk flops: two bands by height, four quarters by x in each, in the order of the chains' tiles
set strip [lsort -integer -index 2 [dict get $domain clk]]
set half [expr {[llength $strip] / 2}]
set bands [list [lrange $strip $half end] [lrange $strip 0 [expr {$half - 1}]]]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lsort -integer -index 1 [lindex $bands [expr {$chain / 4}]]]
    set quarter [expr {$chain % 4}]
    set count [llength $members]
    set order [::stitch_order [lrange $members [expr {$count * $quarter / 4}] [expr {$count * ($quarter + 1) / 4 - 1}]] $band]

    # The segment goes between the last tile of the chain and the scan output. Ending on a tile, the chain
    # ran from the far north corner straight to the south pins and missed the functional clock by 73 ps.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tile_output [$port getNet]
    if {$tile_output eq "NULL"} { error "scan stitch: scan_out\[$chain\] has no driver" }
    $port disconnect
    # The net keeps no port's name, or a netlist written from the layout would join it to the port again
    if {[$tile_output getName] eq [$port getName]} { $tile_output rename "scan_tile_out_$chain" }
    set tail [::stitch_chain $block $order $tile_output]
    $port connect $tail
    puts "scan chain $chain: tiles, then [llength $order] strip flops"
}

# pclk flops
set order [::stitch_order [dict get $domain pclk] $band]
set tail [::stitch_chain $block $order [::scan_input_net $block 8]]
::connect_scan_output $block 8 $tail
puts "scan chain 8: [llength $order] flops"
