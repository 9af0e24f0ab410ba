if {![info exists ::env(LB_ODB)] || ![file readable $::env(LB_ODB)]} {
    puts "cell_kinds: FAIL: no database to count: set LB_ODB to an existing .odb"
    exit 1
}
read_db $::env(LB_ODB)
set block [ord::get_db_block]

# kind of one instance, from its master and the name that the flow step gave it
proc kind {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        return macro
    }
    switch [$master getType] {
        CORE_SPACER {return filler}
        CORE_WELLTAP {return tap}
        CORE_ANTENNACELL {return antenna}
    }
    if {[string match sg13g2_antenna* $cell]} {
        return antenna
    }
    if {[regexp {^sg13g2_(tiehi|tielo)} $cell]} {
        return tie
    }
    if {[regexp {^sg13g2_s?lgcp} $cell]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        return flip_flop
    }
    if {[regexp {^clk(buf_|load\d)} $name]} {
        return clock_tree
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return clock_tree
        }
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|split|wire|max_length|max_cap|load_slew|input|output|place|clone|gate_clone)\d} $name]} {
        return repair
    }
    if {[string match sg13g2_inv* $cell]} {
        return inverter
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $cell]} {
        return buffer
    }
    return logic
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    dict incr counts [kind $inst]
    incr total
}
if {![dict exists $counts macro] || ![dict exists $counts flip_flop]} {
    puts "cell_kinds: FAIL: $::env(LB_ODB) holds no macro or no flip-flop, so it is not this design"
    exit 1
}
foreach kind {logic inverter buffer flip_flop clock_gate clock_tree repair hold tie antenna tap filler macro} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "%-11s %7d" $kind $count]
}
puts [format "%-11s %7d" total $total]
