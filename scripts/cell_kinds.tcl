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
    if {[regexp {^(rebuffer|split|wire|max_length|max_cap|load_slew|input|output|place|clone|gate_clone)\d} $name]
            || [regexp {^(cap|drive|channel|sram)_buffer_\d} $name]} {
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
    set kind_of($inst) [kind $inst]
    dict incr counts $kind_of($inst)
    incr total
}
if {![dict exists $counts macro] || ![dict exists $counts flip_flop]} {
    puts "cell_kinds: FAIL: $::env(LB_ODB) holds no macro or no flip-flop, so it is not this design"
    exit 1
}

# spine and northwest strip
set strip_macro [$block findInst u_lane0.u_block0.u_macro]
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
    if {[regexp {^u_lane([0-3])\.u_(block[0-2]|tail)\.u_macro$} [$inst getName] -> lane]} {
        if {$lane < 2} {
            lappend west_edges [[$inst getBBox] xMax]
        } else {
            lappend east_edges [[$inst getBBox] xMin]
        }
    }
}
if {$strip_macro eq "NULL" || ![llength $west_edges] || ![llength $east_edges]} {
    puts "cell_kinds: FAIL: $::env(LB_ODB) lacks the lane SRAMs that bound the spine and the northwest strip"
    exit 1
}
set west_edge [tcl::mathfunc::max {*}$west_edges]
set east_edge [tcl::mathfunc::min {*}$east_edges]
set strip_floor [[$strip_macro getBBox] yMax]

foreach kind {logic inverter buffer flip_flop clock_gate clock_tree repair hold tie antenna tap filler macro} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts [format "%-11s %7d" $kind $count]
}
puts [format "%-11s %7d" total $total]

# repair buffers by cause
proc half {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $::west_edge && $y >= $::strip_floor} {
        return strip
    }
    if {$x >= $::west_edge && $x <= $::east_edge} {
        return spine
    }
    return ""
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm is${direction}Signal]} {
            return $iterm
        }
    }
    return ""
}

# Repair and hold buffers are looked through, so that a net is judged from its original driver to its
# original loads. Hold delay cells stand between the placement's buffers and the SRAM inputs after
# the clock tree stage.
foreach inst [$block getInsts] {
    if {$kind_of($inst) in {repair hold} && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set through($inst) 1
    }
}

# Setup's logic has no module name in the flat netlist. It is taken as the input cone of the u_setup
# registers' D pins, up to the next register, macro or port.
set queue {}
foreach inst [$block getInsts] {
    if {$kind_of($inst) eq "flip_flop" && [string match u_setup.* [$inst getName]]} {
        set setup($inst) 1
        set pin [$inst findITerm D]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
        }
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [info exists setup($inst)]
                || $kind_of($inst) ni {logic inverter buffer repair hold}} {
            continue
        }
        set setup($inst) 1
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend queue [$pin getNet]
            }
        }
    }
}

# original load pins below a net, looked for through repair and hold buffers: input pins and the
# block's output ports
proc original_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[info exists ::through($inst)]} {
            set output [signal_pin $inst Output]
            if {$output ne ""} {
                lappend pins {*}[original_loads [$output getNet]]
            }
            continue
        }
        lappend pins $iterm
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pins $bterm
        }
    }
    return $pins
}

# original loads below a net: their count, whether one is an SRAM input, and the halves of the
# setup cells among them
proc reach {net} {
    if {[info exists ::reached($net)]} {
        return $::reached($net)
    }
    set loads 0
    set sram 0
    set halves {}
    foreach pin [original_loads $net] {
        incr loads
        if {[string match *dbBTerm* $pin]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            set sram 1
        }
        if {[info exists ::setup($inst)]} {
            lappend halves [half $inst]
        }
    }
    set ::reached($net) [list $loads $sram [lsort -unique $halves]]
}

# original driver of a net and the net that it drives, or no driver for a port
proc origin {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![info exists ::through($driver)]} {
            return [list $driver $net]
        }
        set input [signal_pin $driver Input]
        if {$input eq ""} {
            return [list $driver $net]
        }
        set net [$input getNet]
    }
}

proc span {nets} {
    set xs {}
    set ys {}
    foreach net $nets {
        foreach pin [concat [$net getITerms] [$net getBTerms]] {
            set box [$pin getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    if {![llength $xs]} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The first rule that holds gives the cause:
# port: named input<N> or output<N> by the port buffering
# sram: an SRAM input pin is among the buffer's original loads
# setup_split: the original driver is a setup cell in the northwest strip or the spine, and a setup
#   cell in the other half is among the buffer's original loads
# long_net: the pins of the buffer's input and output nets span more than 300 um (half perimeter)
# fanout: the original driver's net has more than 8 original loads, the cells' fanout limit
# other: none of these
set causes {port sram setup_split long_net fanout other}
set dbu [$block getDbUnitsPerMicron]
foreach cause $causes {
    set cause_count($cause) 0
    set cause_area($cause) 0.0
}
foreach inst [$block getInsts] {
    if {$kind_of($inst) ne "repair"} {
        continue
    }
    set input [signal_pin $inst Input]
    set output [signal_pin $inst Output]
    set cause other
    if {[regexp {^(input|output)\d} [$inst getName]]} {
        set cause port
    } elseif {$input ne "" && $output ne ""} {
        lassign [reach [$output getNet]] loads sram halves
        lassign [origin [$input getNet]] driver root
        set side [expr {$driver ne "" && [info exists setup($driver)] ? [half $driver] : ""}]
        if {$sram} {
            set cause sram
        } elseif {($side eq "strip" && "spine" in $halves) || ($side eq "spine" && "strip" in $halves)} {
            set cause setup_split
        } elseif {[span [list [$input getNet] [$output getNet]]] > 300 * $dbu} {
            set cause long_net
        } elseif {[lindex [reach $root] 0] > 8} {
            set cause fanout
        }
    }
    set master [$inst getMaster]
    incr cause_count($cause)
    set cause_area($cause) [expr {$cause_area($cause) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "%-18s %7s %11s" repair_cause cells area_um2]
foreach cause $causes {
    puts [format "%-18s %7d %11.1f" repair_$cause $cause_count($cause) $cause_area($cause)]
}

# Hold buffers: where they stand between their original driver and their original loads. The
# distance of each is taken from its centre to the nearest original load pin and to the original
# driver's output pin, both Manhattan.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set to_sink {}
set to_driver {}
set hold_area 0.0
foreach inst [$block getInsts] {
    if {$kind_of($inst) ne "hold"} {
        continue
    }
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input [signal_pin $inst Input]
    set output [signal_pin $inst Output]
    if {$input eq "" || $output eq ""} {
        continue
    }
    set here [centre [$inst getBBox]]
    set nearest ""
    foreach pin [original_loads [$output getNet]] {
        set d [distance $here [centre [$pin getBBox]]]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    lassign [origin [$input getNet]] driver root
    if {$nearest ne ""} {
        lappend to_sink [expr {$nearest / $dbu}]
    }
    if {$driver ne ""} {
        set pin [signal_pin $driver Output]
        if {$pin ne ""} {
            lappend to_driver [expr {[distance $here [centre [$pin getBBox]]] / $dbu}]
        }
    }
}
proc quantiles {values} {
    if {![llength $values]} {
        return "none"
    }
    set values [lsort -real $values]
    set n [llength $values]
    format "median %.1f, 90%% %.1f, max %.1f" [lindex $values [expr {$n / 2}]] \
        [lindex $values [expr {min($n - 1, int(0.9 * $n))}]] [lindex $values end]
}
set near 0
foreach d $to_sink {
    if {$d <= 25.0} {
        incr near
    }
}
set hold_count [expr {[dict exists $counts hold] ? [dict get $counts hold] : 0}]
puts [format "hold_buffers %d cells, %.1f um2" $hold_count $hold_area]
puts "hold_to_sink_um [quantiles $to_sink] ([llength $to_sink] buffers, $near within 25 um)"
puts "hold_to_driver_um [quantiles $to_driver] ([llength $to_driver] buffers)"
