# Scan stitch of the tile by location: the flops are split into stripes from west to east, one chain a
# stripe. Each chain climbs the west half of its stripe and comes down the east half, so it starts and ends
# near the pins.

source $::env(FLOW_DIR)/scan_order.tcl

set block [ord::get_db_block]
set band [ord::microns_to_dbu 4.0]
set flops [lsort -integer -index 1 [::scan_flops $block]]
set total [llength $flops]
if {$total < $scan_chains} { error "scan stitch: $total scan flops for $scan_chains chains" }

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$total * $chain / $scan_chains}]
    set last [expr {$total * ($chain + 1) / $scan_chains - 1}]
    set order [::stitch_order [lrange $flops $first $last] $band]
    set tail [::stitch_chain $block $order [::scan_input_net $block $chain]]
    ::connect_scan_output $block $chain $tail
    puts "scan chain $chain: [llength $order] flops"
}
