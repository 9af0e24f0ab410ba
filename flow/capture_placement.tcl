# SRAM read-data capture flip-flops at their macro pins
# The read path leaves 1.36 ns for wire and setup at the slow corner, and the output pins carry at
# most 64 fF, so each capture flip-flop is placed in the rows in front of its A_DOUT or B_DOUT pin and
# fixed before global placement.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}

# fixed cells (taps, end caps) in the rows, as occupied spans
set ::capture_spans {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend ::capture_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc first_free_x {spans x width limit} {
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$x + $width > $low && $x < $high} {
            set x $high
        }
    }
    return [expr {$x + $width <= $limit ? $x : {}}]
}

proc row_with_room {rows pin_x pin_y width facing_down} {
    set best {}
    foreach row $rows {
        set box [$row getBBox]
        set row_y [$box yMin]
        set distance [expr {$facing_down ? $pin_y - [$box yMax] : $row_y - $pin_y}]
        if {$distance < 0 || $distance > 20000} {
            continue
        }
        set site [[$row getSite] getWidth]
        set x [expr {min(max([$box xMin], $pin_x - $width / 2), [$box xMax] - $width)}]
        set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
        set spans [expr {[dict exists $::capture_spans $row_y] ? [dict get $::capture_spans $row_y] : {}}]
        set x [first_free_x $spans $x $width [$box xMax]]
        if {$x eq {}} {
            continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y [$row getOrient]]
        }
    }
    return $best
}

set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set facing_down [expr {[$inst getOrient] eq "R0"}]
    set captures {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![regexp {^[AB]_DOUT\[\d+\]$} $name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set flops {}
        foreach load [$net getITerms] {
            set load_inst [$load getInst]
            if {$load_inst ne $inst && [[$load_inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                lappend flops $load_inst
            }
        }
        # a read bit that no logic uses has no capture flip-flop
        if {[llength $flops] == 0} {
            continue
        }
        if {[llength $flops] > 1} {
            utl::error FLW 920 "[$inst getName]/$name reaches [llength $flops] capture flip-flops"
        }
        set box [$iterm getBBox]
        lappend captures [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {$facing_down ? [$box yMin] : [$box yMax]}] [lindex $flops 0]]
    }
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x pin_y flop
        set width [[$flop getMaster] getWidth]
        set spot [row_with_room $rows $pin_x $pin_y $width $facing_down]
        if {$spot eq {}} {
            utl::error FLW 921 "no row in front of [$inst getName] holds [$flop getName]"
        }
        lassign $spot cost x y orient
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend ::capture_spans $y [list $x [expr {$x + $width}]]
        incr placed
    }
}
utl::info FLW 922 "$placed SRAM capture flip-flops fixed at their pins"
