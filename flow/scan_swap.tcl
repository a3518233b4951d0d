# Scan swap: every plain rising flop becomes the scan flop of the same drive and threshold

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        if {[regexp {^DFF} $master]} { lappend kept "[$inst getName] ($master)" }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

    # A new cell under the old name, on the old nets
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# Flops with an asynchronous control have no scan twin and stay plain
puts "scan swap: $swapped flops, [llength $kept] kept plain"
foreach entry $kept { puts "  plain: $entry" }
