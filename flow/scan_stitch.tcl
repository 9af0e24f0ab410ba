set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set chain_clocks {clk clk clk clk clk clk clk hclk}
# registers of lb_sync and lb_reset_sync
set first_stage_pattern {*.first_stage*}

# Follow a clock net back to its port through buffers, inverters and clock gates.
# Answers {port inversions}, or {"" description} where the trace stops elsewhere.
proc scan_clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" "undriven net [$net getName]"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
            set input [$inst findITerm A]
            incr inversions
        } else {
            return [list "" "[$inst getName] ($master)"]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [list "" "unconnected [$inst getName]/[[$input getMTerm] getName]"]
        }
    }
    return [list "" "a clock path deeper than 64 cells"]
}

# Order flops in bands from the north edge, alternating direction, so each chain runs as one serpentine.
# The band height sqrt(3A/N) is the one that minimises the length of such a path through N points spread over A.
proc scan_serpentine {flops} {
    set count [llength $flops]
    if {$count < 2} {
        return $flops
    }
    set top [expr {-1 << 62}]
    set bottom [expr {1 << 62}]
    set left [expr {1 << 62}]
    set right [expr {-1 << 62}]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points [list $inst $x $y]
        set top [expr {max($top, $y)}]
        set bottom [expr {min($bottom, $y)}]
        set left [expr {min($left, $x)}]
        set right [expr {max($right, $x)}]
    }
    set area [expr {double($right - $left + 1) * ($top - $bottom + 1)}]
    set band [expr {max(1, int(sqrt(3.0 * $area / $count)))}]
    set keyed {}
    foreach point $points {
        lassign $point inst x y
        set row [expr {($top - $y) / $band}]
        if {$row % 2} {
            set x [expr {$right - $x}]
        }
        lappend keyed [list [expr {$row * (1 << 32) + $x - $left}] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# flops by clock domain
set domains [dict create]
set sources [dict create]
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    set key [$clock_net getName]
    if {![dict exists $sources $key]} {
        dict set sources $key [scan_clock_source $clock_net]
    }
    lassign [dict get $sources $key] port detail
    if {$port eq ""} {
        error "scan_stitch: the clock of [$inst getName] comes from $detail, not from a clock port"
    }
    if {$detail % 2} {
        error "scan_stitch: [$inst getName] is clocked on the falling edge of $port, which no chain provides for"
    }
    dict lappend domains $port $inst
}
if {$unplaced > 0} {
    error "scan_stitch: $unplaced scan flops have no placement yet"
}
foreach port [dict keys $domains] {
    if {$port ni $chain_clocks} {
        error "scan_stitch: [llength [dict get $domains $port]] scan flops are clocked by $port, which has no chain"
    }
}

# A synchroniser's first stage must not end a chain, because crossings allows its Q no load but the second stage.
# Such stages are found by name, and also as any flop whose D comes from a tie cell or straight from a flop of the
# other domain.
set domain_of [dict create]
dict for {port flops} $domains {
    foreach inst $flops {
        dict set domain_of [$inst getName] $port
    }
}
set no_end [dict create]
set by_name 0
set by_structure 0
dict for {port flops} $domains {
    foreach inst $flops {
        set name [$inst getName]
        if {[string match $first_stage_pattern $name]} {
            dict set no_end $name 1
            incr by_name
            continue
        }
        set d_net [[$inst findITerm D] getNet]
        if {$d_net ne "NULL"} {
            foreach iterm [$d_net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set driver_name [$driver getName]
                if {[string match sg13g2_tie* [[$driver getMaster] getName]]
                    || ([dict exists $domain_of $driver_name] && [dict get $domain_of $driver_name] ne $port)} {
                    dict set no_end $name 1
                    incr by_structure
                }
            }
        }
    }
}
puts "scan_stitch: [dict size $no_end] flops may not end a chain, $by_name found by name and $by_structure more by structure"
if {[dict size $no_end] <= 32} {
    foreach name [lsort [dict keys $no_end]] {
        puts "scan_stitch: no chain ends on $name"
    }
}

# chains
set chains {}
foreach port [lsort -unique $chain_clocks] {
    if {![dict exists $domains $port]} {
        error "scan_stitch: no scan flop is clocked by $port"
    }
    set ordered [scan_serpentine [dict get $domains $port]]
    set indices [lsearch -all -exact $chain_clocks $port]
    set count [llength $ordered]
    set parts [llength $indices]
    if {$count < $parts} {
        error "scan_stitch: $count scan flops on $port cannot fill $parts chains"
    }
    set start 0
    set part 0
    foreach index $indices {
        set length [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # move the last flop that may end the chain to its end
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [dict exists $no_end [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan_stitch: no flop of chain $index may end it"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        dict set chains $index $chain
        incr part
    }
}

# stitch
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set scan_mode_port [$block findBTerm scan_mode]
if {$scan_mode_port eq "NULL" || [$scan_mode_port getNet] eq "NULL"} {
    error "scan_stitch: the design has no scan_mode port, or it is unconnected"
}
set scan_mode_net [$scan_mode_port getNet]
set length_total 0.0
foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: the design has no scan_in\[$index\] or scan_out\[$index\] port"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }

    set wire 0
    set previous_inst ""
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            error "scan_stitch: SCD of [$inst getName] is already connected to [[$scd getNet] getName]"
        }
        $scd connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
            $q connect $previous
        }
        if {$previous_inst ne ""} {
            set here [$inst getBBox]
            set there [$previous_inst getBBox]
            incr wire [expr {abs([$here xMin] - [$there xMin]) + abs([$here yMin] - [$there yMin])}]
        }
        set previous_inst $inst
    }

    # The RTL ties scan_out low. Its tie is replaced by an AND with scan_mode, so that the port stays low in
    # functional operation as the specification states, and never shows an unreset flop.
    set port_net [$scan_out getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
            error "scan_stitch: scan_out\[$index\] is not driven by a tie cell alone"
        }
        odb::dbInst_destroy $driver
    }
    # A buffer drives the port, as at every other output.
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    $gate setLocation {*}[[lindex $chain end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm X] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm X] connect $port_net
    # kept from buffer removal in timing-driven placement; global_connect passes over a cell that
    # is not to be touched, so its supply pins are joined here
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setDoNotTouch 1

    set end [[lindex $chain end] getName]
    if {[dict exists $no_end $end]} {
        error "scan_stitch: chain $index ends on $end"
    }
    set wire_um [expr {$wire / double($dbu)}]
    set length_total [expr {$length_total + $wire_um}]
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, ends on %s" \
        $index [lindex $chain_clocks $index] [llength $chain] $wire_um $end]
}
puts [format "scan_stitch: %d chains, %.0f um between flops in all" [dict size $chains] $length_total]

# chain list for the flush simulation and the floorplan check, in netlist names
set list_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
set channel [open $list_file w]
puts $channel "chain\tclock\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
    set position 0
    foreach inst [dict get $chains $index] {
        puts $channel "$index\t[lindex $chain_clocks $index]\t$position\t[string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $channel
puts "scan_stitch: chain list written to $list_file"
