# Clocks without a tree
# The tree builder can leave a clock of ten registers or fewer driven straight from its port, which sign-off
# counts as a clock without a tree. Such a clock gets one buffer behind its port.

set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffers } else { incr sinks }
        }
        if {$sinks == 0 || $buffers > 0} continue
        insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
            -buffer_name [$net getName]_root -net_name [$net getName]_root
        puts "clock leaves: [get_name $clock] drove $sinks sinks from its port, now one buffer"
    }
}
