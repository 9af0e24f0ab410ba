# Sourced before the tree builder. The levels of the tree above the taps are built here, as the
# LOBSTER-BIN floorplan (Clock tree) lays them out, and only the nets below the taps and clock gates
# are left to the builder, through CTS_ARGS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

namespace eval lb_ct {
    variable block
    variable dbu
    variable count 0
    variable created {}
    variable tap_nets {}
    variable upper_nets {}
    variable forbidden {}
    # wire capacitance of the upper levels at slow, pF per um (Metal4 and Metal5 mean, x1.12)
    variable wire_cap [expr {(1.66454e-4 + 0.857431e-4) / 2 * 1.12}]
    # input pin capacitance and the largest load for the stage slew aim at slow, pF
    variable buffers {
        sg13g2_buf_4 0.0035 0.060
        sg13g2_buf_8 0.0080 0.130
        sg13g2_buf_16 0.0159 0.280
    }
}
set lb_ct::block $block
set lb_ct::dbu $dbu

proc lb_ct::env_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc lb_ct::center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# location of a sink pin: the pin's box if it has one, else its instance's centre
proc lb_ct::pin_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [center $box]
    }
    return [center [$inst getBBox]]
}

# points inside a macro (with a margin) or a hard blockage are moved to the nearest outside edge
proc lb_ct::legal_point {x y} {
    variable forbidden
    variable block
    set core [$block getCoreArea]
    for {set round 0} {$round < 6} {incr round} {
        set moved 0
        foreach box $forbidden {
            lassign $box x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set choices [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
                    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
                lassign [lindex [lsort -integer -index 0 $choices] 0] - x y
                set moved 1
            }
        }
        set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]
        set y [expr {min(max($y, [$core yMin] + 2000), [$core yMax] - 2000)}]
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

proc lb_ct::new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc lb_ct::new_buffer {name master_name x y} {
    variable block
    variable created
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend created $inst
    return $inst
}

proc lb_ct::size_for {load} {
    variable buffers
    foreach {master input limit} $buffers {
        if {$load <= $limit} {
            return $master
        }
    }
    return $master
}

proc lb_ct::input_cap {master_name} {
    variable buffers
    foreach {master input limit} $buffers {
        if {$master eq $master_name} {
            return $input
        }
    }
    return 0.003
}

proc lb_ct::distance {a b} {
    variable dbu
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
}

# split items (each a list whose first two elements are x y) into k parts of near-equal count
proc lb_ct::split_items {items k} {
    if {$k <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set k1 [expr {$k / 2}]
    set cut [expr {int(round([llength $items] * double($k1) / $k))}]
    set cut [expr {max(1, min([llength $items] - 1, $cut))}]
    return [concat [split_items [lrange $sorted 0 $cut-1] $k1] \
        [split_items [lrange $sorted $cut end] [expr {$k - $k1}]]]
}

proc lb_ct::centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
    }
    set n [llength $items]
    return [list [expr {int($sx / $n)}] [expr {int($sy / $n)}]]
}

# groups of at most size sinks, by recursive bisection
proc lb_ct::groups_of {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set result {}
    foreach part [split_items $items 2] {
        set result [concat $result [groups_of $part $size]]
    }
    return $result
}

# region of a point: a macro column's channel or strip, or the spine
proc lb_ct::region_of {x y columns} {
    foreach column $columns {
        lassign $column name x1 x2 edges
        if {$x < $x1 || $x > $x2} {
            continue
        }
        set index 0
        foreach edge $edges {
            if {$y < $edge} {
                break
            }
            incr index
        }
        # inside a macro (an SRAM clock pin on its edge): the nearer gap
        if {$index % 2} {
            set below [lindex $edges $index-1]
            set above [lindex $edges $index]
            set index [expr {$y - $below <= $above - $y ? $index - 1 : $index + 1}]
        }
        return "$name.$index"
    }
    return spine
}

# The designed nets cannot cross a macro column upright, since Metal4 is blocked over the SRAMs
# and Metal5 runs east-west, so a tap in a channel joins the tree at the channel's spine end: the
# tree is grouped and its buffers placed as if the tap stood 10 um into the spine at its own y.
proc lb_ct::mouth_point {x y columns} {
    variable dbu
    foreach column $columns {
        lassign $column name x1 x2 edges
        if {$x < $x1 || $x > $x2 || $y < [lindex $edges 0] || $y > [lindex $edges end]} {
            continue
        }
        return [list [expr {$name eq "west" ? $x2 + 10 * $dbu : $x1 - 10 * $dbu}] $y]
    }
    return [list $x $y]
}

# tree node: {x y node children}; a leaf is a tap {x y tap kind input_pin input_cap real_x real_y},
# whose x and y are its place in the tree
proc lb_ct::build_level {taps fanouts} {
    if {![llength $fanouts]} {
        if {[llength $taps] != 1} {
            utl::error FLW 955 "[llength $taps] taps left at the bottom of the tree"
        }
        return [lindex $taps 0]
    }
    set capacity 1
    foreach below [lrange $fanouts 1 end] {
        set capacity [expr {$capacity * $below}]
    }
    set k [expr {min([lindex $fanouts 0], int(ceil([llength $taps] / double($capacity))))}]
    set children {}
    foreach part [split_items $taps $k] {
        lappend children [build_level $part [lrange $fanouts 1 end]]
    }
    lassign [centroid $children] x y
    return [list $x $y node $children]
}

proc lb_ct::edge_lengths {node level lengths_var} {
    upvar $lengths_var lengths
    if {[lindex $node 2] ne "node"} {
        return
    }
    foreach child [lindex $node 3] {
        set length [distance $node $child]
        if {![info exists lengths($level)] || $length > $lengths($level)} {
            set lengths($level) $length
        }
        edge_lengths $child [expr {$level + 1}] lengths
    }
}

# load of a driver at point p: wire to each load point and the loads' pin capacitance
proc lb_ct::stage_load {p loads} {
    variable wire_cap
    set load 0.0
    foreach item $loads {
        lassign $item point cap
        set load [expr {$load + [distance $p $point] * $wire_cap + $cap}]
    }
    return $load
}

# Buffers of a node and its subtree, built from the taps upwards so that each is sized by what it
# drives; returns the node's point, its input pin and that pin's capacitance.
proc lb_ct::make_node {clock node level repeaters_var} {
    upvar $repeaters_var repeaters
    variable count
    variable upper_nets
    variable dbu
    if {[lindex $node 2] ne "node"} {
        # a tap: its input is a gate's clock pin or a tap buffer's input, at its real point
        return [list [lrange $node 6 7] [lindex $node 4] [lindex $node 5]]
    }
    set point [lrange $node 0 1]
    set loads {}
    set child_inputs {}
    foreach child [lindex $node 3] {
        lassign [make_node $clock $child [expr {$level + 1}] repeaters] child_point child_iterm child_cap
        # repeaters along the edge, from the child back to this node, evenly along an L path
        set count_here [expr {[info exists repeaters([expr {$level + 1}])] ? $repeaters([expr {$level + 1}]) : 0}]
        set next_point $child_point
        set next_iterm $child_iterm
        set next_cap $child_cap
        for {set index $count_here} {$index >= 1} {incr index -1} {
            set fraction [expr {double($index) / ($count_here + 1)}]
            set dx [expr {[lindex $child_point 0] - [lindex $point 0]}]
            set dy [expr {[lindex $child_point 1] - [lindex $point 1]}]
            set total [expr {abs($dx) + abs($dy)}]
            set along [expr {$fraction * $total}]
            if {$along <= abs($dx)} {
                set rx [expr {[lindex $point 0] + ($dx < 0 ? -$along : $along)}]
                set ry [lindex $point 1]
            } else {
                set rx [lindex $child_point 0]
                set ry [expr {[lindex $point 1] + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
            }
            set rpoint [list [expr {int($rx)}] [expr {int($ry)}]]
            set master [size_for [stage_load $rpoint [list [list $next_point $next_cap]]]]
            incr count
            set inst [new_buffer "ctree_${clock}_r$count" $master {*}$rpoint]
            set net [new_net "ctree_${clock}_n$count"]
            lappend upper_nets $net
            [$inst findITerm X] connect $net
            $next_iterm connect $net
            set next_point [center [$inst getBBox]]
            set next_iterm [$inst findITerm A]
            set next_cap [input_cap $master]
        }
        lappend loads [list $next_point $next_cap]
        lappend child_inputs $next_iterm
    }
    set master [size_for [stage_load $point $loads]]
    incr count
    set inst [new_buffer "ctree_${clock}_b$count" $master {*}$point]
    set net [new_net "ctree_${clock}_n$count"]
    lappend upper_nets $net
    [$inst findITerm X] connect $net
    foreach iterm $child_inputs {
        $iterm connect $net
    }
    return [list [center [$inst getBBox]] [$inst findITerm A] [input_cap $master]]
}

proc lb_ct::build_clock {clock} {
    variable block
    variable dbu
    variable count
    variable tap_nets
    variable upper_nets
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        utl::error FLW 950 "clock port $clock not found"
    }
    set root_net [$bterm getNet]
    set tap_sinks [env_value LB_TAP_SINKS 64]
    set fanout [env_value LB_TREE_FANOUT 4]
    set tap_fanout [env_value LB_TAP_FANOUT 8]
    set stage [env_value LB_TREE_STAGE 2000]

    # macro columns: x range and the y edges of every macro, so that each gap is a region
    set west {}
    set east {}
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $middle} {
            lappend west $box
        } else {
            lappend east $box
        }
    }
    set columns {}
    foreach {name boxes} [list west $west east $east] {
        if {![llength $boxes]} {
            continue
        }
        set x1 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
        set x2 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
        set edges {}
        foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] {
            lappend edges [$box yMin] [$box yMax]
        }
        # a region index counts the macro edges below the point: even indices are gaps
        lappend columns [list $name $x1 $x2 $edges]
    }

    # sinks
    set gates {}
    set sinks {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
            lappend gates $inst
        } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            lappend sinks [concat [pin_point $iterm] [list $iterm]]
        } else {
            utl::error FLW 951 "$clock drives [$inst getName] ($master), which is neither a register, an SRAM nor a clock gate"
        }
    }

    # clock gates at the centroid of their registers
    set taps {}
    set gate_nets {}
    foreach gate $gates {
        set out [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$out getITerms] {
            if {[$iterm getInst] ne $gate} {
                lappend points [pin_point $iterm]
            }
        }
        lassign [legal_point {*}[centroid $points]] x y
        set master [$gate getMaster]
        $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $gate setPlacementStatus PLACED
        $out setSigType CLOCK
        lappend gate_nets [$out getName]
        set clk_pin [$gate findITerm CLK]
        $clk_pin disconnect
        lappend taps [concat [mouth_point $x $y $columns] [list tap gate $clk_pin 0.003 $x $y]]
    }

    # register and SRAM groups by region
    set by_region [dict create]
    foreach sink $sinks {
        dict lappend by_region [region_of [lindex $sink 0] [lindex $sink 1] $columns] $sink
    }
    set group_count 0
    dict for {region members} $by_region {
        foreach group [groups_of $members $tap_sinks] {
            lassign [centroid $group] x y
            incr count
            set inst [new_buffer "ctree_${clock}_t$count" sg13g2_buf_4 $x $y]
            set net [new_net "ctree_${clock}_tap$count"]
            [$inst findITerm X] connect $net
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend tap_nets [$net getName]
            lassign [center [$inst getBBox]] x y
            lappend taps [concat [mouth_point $x $y $columns] [list tap group [$inst findITerm A] [input_cap sg13g2_buf_4] $x $y]]
            incr group_count
        }
    }

    # Free taps hang one level below the clock gates, since a gate and the three builder levels
    # below an 88-register gate take about one buffer stage longer than a tap buffer and its two.
    set free_taps [lrange $taps [llength $gates] end]
    set taps [lrange $taps 0 [llength $gates]-1]
    foreach part [split_items $free_taps [expr {int(ceil([llength $free_taps] / double($tap_fanout)))}]] {
        lassign [centroid $part] x y
        lappend taps [list $x $y node $part]
    }

    # upper levels: the last drives up to tap_fanout taps over short wires, the others fanout
    set fanouts [list $tap_fanout]
    set capacity $tap_fanout
    while {$capacity < [llength $taps]} {
        set fanouts [linsert $fanouts 0 $fanout]
        set capacity [expr {$capacity * $fanout}]
    }
    set depth [llength $fanouts]
    set top [build_level $taps $fanouts]
    edge_lengths $top 1 lengths
    for {set level 1} {$level <= $depth} {incr level} {
        set longest [expr {[info exists lengths($level)] ? $lengths($level) : 0}]
        set repeaters($level) [expr {max(0, int(ceil($longest / $stage)) - 1)}]
    }
    lassign [make_node $clock $top 0 repeaters] top_point top_iterm top_cap

    # root: a buffer in front of the pin, then repeaters to the top level
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [center $pin_box] px py
    set px [expr {min(max($px, [$core xMin]), [$core xMax])}]
    set py [expr {min(max($py, [$core yMin]), [$core yMax])}]
    set root_length [distance [list $px $py] $top_point]
    set root_repeaters [expr {max(0, int(ceil($root_length / $stage)) - 1)}]
    set next_iterm $top_iterm
    set next_point $top_point
    set next_cap $top_cap
    for {set index $root_repeaters} {$index >= 0} {incr index -1} {
        set fraction [expr {double($index) / ($root_repeaters + 1)}]
        set rx [expr {int($px + ([lindex $top_point 0] - $px) * $fraction)}]
        set ry [expr {int($py + ([lindex $top_point 1] - $py) * $fraction)}]
        set master [size_for [stage_load [list $rx $ry] [list [list $next_point $next_cap]]]]
        incr count
        set inst [new_buffer "ctree_${clock}_root$count" $master $rx $ry]
        set net [new_net "ctree_${clock}_n$count"]
        lappend upper_nets $net
        [$inst findITerm X] connect $net
        $next_iterm connect $net
        set next_iterm [$inst findITerm A]
        set next_point [center [$inst getBBox]]
        set next_cap [input_cap $master]
    }
    $next_iterm connect $root_net

    set levels {}
    set longest_edges {}
    for {set level 1} {$level <= $depth} {incr level} {
        lappend levels "$repeaters($level)"
        lappend longest_edges [format %.0f [expr {[info exists lengths($level)] ? $lengths($level) : 0}]]
    }
    utl::info FLW 956 "$clock: longest edge of each level [join $longest_edges /] um"
    utl::info FLW 952 [format "%s: %d sinks in %d groups, %d clock gates; %d levels of fanout %s above the taps, repeaters per level %s, %d on the root edge of %.0f um" \
        $clock [llength $sinks] $group_count [llength $gates] $depth [join $fanouts /] [join $levels /] $root_repeaters $root_length]
    return $gate_nets
}

# the tap that a sink's clock passes: the first tap buffer or clock gate above it
proc lb_ct::tap_above {pin} {
    set net [get_nets -of_objects $pin]
    for {set step 0} {$step < 30} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set inst [get_cells -of_objects $driver]
        if {[string match "ctree_*_t*" [get_full_name $inst]] || [get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
            return $inst
        }
        set net [get_nets -of_objects [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]]
    }
    return ""
}

proc lb_ct::arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [$path arrival]
}

# mean register arrival below each tap of a clock, in seconds
proc lb_ct::tap_means {clock} {
    sta::find_timing_cmd 1
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [arrival $pin]
        set tap [tap_above $pin]
        if {$arrival ne "" && $tap ne ""} {
            dict lappend arrivals [get_full_name $tap] $arrival
        }
    }
    set means [dict create]
    dict for {tap values} $arrivals {
        dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# Taps whose registers are clocked early get buffers in front of their input, one for each 0.105 ns
# (an sg13g2_buf_2 in a chain at slow, 0.04 ns input slew and 3.5 to 5 fF) that they lie before the
# latest tap. Free registers sit two
# builder levels below their tap buffer, the registers of an 88-register gate three or more below it.
# a chain of steps sg13g2_buf_2 cells in front of a tap's input, at the tap
proc lb_ct::pad_tap {clock tap steps} {
    variable block
    variable count
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set inst [sta::sta_to_db_inst [get_cells $tap]]
    set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
    lassign [center [$inst getBBox]] x y
    for {set step 0} {$step < $steps} {incr step} {
        set upstream [$input getNet]
        set held [$upstream isDoNotTouch]
        $upstream setDoNotTouch 0
        incr count
        set buffer [odb::dbInst_create $block $master "ctree_${clock}_d$count"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [new_net "ctree_${clock}_dn$count"]
        $input disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $input connect $net
        $upstream setDoNotTouch $held
        set input [$buffer findITerm A]
    }
    return $steps
}

proc lb_ct::balance {} {
    set unit 0.105e-9
    foreach clock {clk hclk} {
        set means [tap_means $clock]
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set added 0
        dict for {tap mean} $means {
            set steps [expr {int(round(($latest - $mean) / $unit))}]
            if {$steps <= 0} {
                continue
            }
            incr added [pad_tap $clock $tap $steps]
        }
        utl::info FLW 954 [format "%s: %d taps, mean register arrival %.3f to %.3f ns at slow, %d delay buffers added" \
            $clock [dict size $means] [expr {[tcl::mathfunc::min {*}[dict values $means]] * 1e9}] [expr {$latest * 1e9}] $added]
    }
    global_connect
    estimate_parasitics -placement
}

# Every clock driver keeps within the cells' fanout limit, which holds on clocks too. The tree
# builder's root under a large tap or clock gate drove 16 buffers in R13 (59 nets over 8 at its
# clock-tree stage), so each clock net over the limit has its loads grouped by place, at most
# limit to a group, and each group is driven by a buffer of the driver's size at the group's
# centre. A net still over the limit after that is split again on the next pass.
proc lb_ct::split_fanout {limit} {
    variable block
    variable count
    set nets 0
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} {
                continue
            }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr loads
                }
            }
            if {$loads > $limit} {
                lappend over $net
            }
        }
        if {![llength $over]} {
            break
        }
        foreach net $over {
            set master sg13g2_buf_8
            set items {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set driver_master [[[$iterm getInst] getMaster] getName]
                    if {[regexp {^sg13g2_buf_(4|8|16)$} $driver_master]} {
                        set master $driver_master
                    }
                } elseif {[$iterm getIoType] eq "INPUT"} {
                    lappend items [concat [pin_point $iterm] [list $iterm]]
                }
            }
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach group [groups_of $items $limit] {
                incr count
                lassign [centroid $group] x y
                set buffer [new_buffer "ctree_split_b$count" $master $x $y]
                set below [new_net "ctree_split_n$count"]
                foreach item $group {
                    set iterm [lindex $item 2]
                    $iterm disconnect
                    $iterm connect $below
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $below
                incr added
            }
            $net setDoNotTouch $held
            incr nets
        }
    }
    global_connect
    utl::info FLW 957 "clock nets over a fanout of $limit split: $nets nets, $added buffers added"
}

# forbidden points: macros with a margin of 5 um, and hard placement blockages
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend lb_ct::forbidden [list [expr {[$box xMin] - 5 * $dbu}] [expr {[$box yMin] - 5 * $dbu}] \
            [expr {[$box xMax] + 5 * $dbu}] [expr {[$box yMax] + 5 * $dbu}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend lb_ct::forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set lb_ct_gate_nets {}
foreach clock {clk hclk} {
    set lb_ct_gate_nets [concat $lb_ct_gate_nets [lb_ct::build_clock $clock]]
}
global_connect

# The upper levels route on Metal4 and Metal5 (flow/routing.tcl) at the default width. R13 routed
# them at twice the width and spacing (rule clock_trunk), and the kit's extraction, in the flow and in
# sign-off alike, left 27 of those 51 nets with their RC network in pieces: the loads beyond a branch
# point of the wide wire had no resistor to the driver, so the nets were not annotated and their
# delay was not timed. A structure that cannot be extracted cannot be signed off, so the rule is gone.

# the upper levels are the design: repair leaves their nets and buffers alone
foreach net $lb_ct::upper_nets {
    set_dont_touch [get_nets [$net getName]]
    set driver [[$net getFirstOutput] getInst]
    set_dont_touch [get_cells [$driver getName]]
}

# the tree builder builds the leaf clusters below each tap and below each clock gate
set ::env(CTS_ARGS) [list -clk_nets [join [concat $lb_ct::tap_nets $lb_ct_gate_nets] " "] \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers [lb_ct::env_value LB_LEAF_BUFFER_DISTANCE 250] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -apply_ndr none -dont_use_dummy_load]
utl::info FLW 953 "[llength $lb_ct::created] clock buffers placed above the taps and at them, [llength $lb_ct::tap_nets] tap nets and [llength $lb_ct_gate_nets] gate nets left to the tree builder"

# scan_en gets its tree here too, from the procedures above
source [file join $::env(LB_FLOW_DIR) scan_enable_tree.tcl]
