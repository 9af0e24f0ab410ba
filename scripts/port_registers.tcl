if {![info exists ::env(LB_ODB)] || ![file exists $::env(LB_ODB)]} {
    error "no placed database to check: set LB_ODB to an existing .odb"
}
read_db $::env(LB_ODB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Each interface's port registers must stand within this distance of their pins. The vertex
# registers are held to both edges of the northwest strip, since the ECO revision moves the vertex
# pins to the north edge above it without moving registers.
set reach {mem 200 rnd 250 vtx 300}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

# port registers: those a port reaches through at most four logic cells, forwards for inputs and
# backwards for outputs; buffers and delay cells that repair inserts are passed through uncounted
proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc registers_from {net forward} {
    set found {}
    set seen {}
    set frontier [list $net]
    for {set depth 0} {$depth <= 4 && [llength $frontier]} {incr depth} {
        set next {}
        for {set index 0} {$index < [llength $frontier]} {incr index} {
            set current [lindex $frontier $index]
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] == $forward} {
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {[is_register $inst]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
                        if {[is_buffer $inst]} {
                            lappend frontier $other_net
                        } else {
                            lappend next $other_net
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

set failed 0
set strip_top [expr {[$core yMax] / $dbu}]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^(mem|rnd|vtx)_} $port -> interface]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        puts "FAIL $port: no net"
        incr failed
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        puts "FAIL $port: no pin placed"
        incr failed
        continue
    }
    lassign [center [[lindex $pins 0] getBBox]] pin_x pin_y
    set registers [registers_from $net [expr {[$bterm getIoType] eq "INPUT"}]]
    if {![llength $registers]} {
        puts "FAIL $port: no register within four cells of the pin"
        incr failed
        continue
    }
    set farthest 0.0
    set north 0.0
    foreach inst $registers {
        lassign [center [$inst getBBox]] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set farthest [expr {max($farthest, $distance)}]
        set north [expr {max($north, $strip_top - $y / $dbu)}]
    }
    dict lappend worst $interface [list $farthest $port [llength $registers]]
    if {$interface eq "vtx"} {
        dict lappend worst vtx_north [list $north $port [llength $registers]]
    }
}

foreach interface {mem rnd vtx vtx_north} {
    if {![dict exists $worst $interface]} {
        puts "FAIL $interface: no port of this interface found"
        incr failed
        continue
    }
    set limit [dict get $reach [lindex [split $interface _] 0]]
    lassign [lindex [lsort -real -decreasing -index 0 [dict get $worst $interface]] 0] distance port count
    set what [expr {$interface eq "vtx_north" ? "from the north core edge" : "from its pin"}]
    set line [format "%s: farthest port register %.1f um %s (%s, %d registers), limit %d um" \
        $interface $distance $what $port $count $limit]
    if {$distance > $limit} {
        puts "FAIL $line"
        incr failed
    } else {
        puts "PASS $line"
    }
}
puts "port registers: $failed failed"
if {$failed} {
    exit 1
}
