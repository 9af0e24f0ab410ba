# Repair on the routed database against extracted parasitics, then a new route of the whole design.
# It runs ahead of the filler cells and leaves the repaired database as 5_2_route_eco.odb.
#
# Earlier forms of this stage, and what they gave:
# - R1: repair, a free detailed placement, then an incremental route of the 4,653 touched nets;
#   the incremental global route ran for more than two hours in its maze rounds without ending.
# - R2: repair, a free detailed placement, then every signal wire taken out and the design routed
#   again; the placement moved cells on 8,310 nets and the new global route overflowed by 670 edges
#   in lane 0's output queue.
# Here every cell that the repair leaves as it was, and that no new or resized cell overlaps, is
# locked during the detailed placement, so the new and resized cells find room among cells that
# stay put, and the new global route meets nearly the placement that the first one routed.
set ::eco_block [ord::get_db_block]

# extracted parasitics at sign-off's corners
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
proc eco_parasitics {stage} {
    set spef $::env(RESULTS_DIR)/5_2_${stage}.spef
    if {![info exists ::eco_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_corner_defined 1
        # Nets that the repair changes are estimated from their placement; every other net keeps
        # its extracted parasitics, read below. Without an estimate the resizer gives a changed net
        # no wire at all (EST-0027).
        estimate_parasitics -placement
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $spef
    set source [open $spef]
    set text [read $source]
    close $source
    # the kit's rules are nominal, and sign-off scales capacitance by 1.12 at slow and 0.88 at fast
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set scaled $::env(RESULTS_DIR)/5_2_${stage}_$corner.spef
        set target [open $scaled w]
        puts -nonewline $target [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $target
        read_spef -corner $corner $scaled
    }
    puts "routed timing, $stage:"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_parasitics route

# each instance's master and place, and each net's pins, before the repair
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
foreach inst [$::eco_block getInsts] {
    set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$::eco_block getNets] {
    if {![$net isSpecial]} {
        set ::eco_pins([$net getName]) [eco_net_pins $net]
    }
}

# Repair without removing buffers, so that the cells of the routed database stay where they are.
# (Tried with an incremental global route open, the removal of twelve rebuffer cells in chains also
# drove an edge's usage below zero, GRT-0229, on R2's routed database.)
#
# The repair judges every net that it changes by its placement estimate, and the new route below
# then routes every net again. On R4 the two parted widely, so the repair works to margins:
# - slew and capacitance: the net from place50347 to lane 1's three A_DIN[41] pins read 0.29 ns at
#   the driver and 0.39 ns at the SRAM pin by the estimate, and 1.17 and 1.67 ns on sign-off's
#   extraction (limit 0.595), since its route went 1,587 um round the west column; 376 SRAM input
#   pins were over at slow and 8 pins over 300 fF. With 40% slew margin the repair aims at 0.357 ns
#   on the SRAM pins, and buffers such nets by their channel.
# - setup: the repair ended at -0.070 ns by its estimate and sign-off read -0.476 ns, so it aims
#   at +0.30 ns.
# - hold: it ended at 0.000 with the flow's 0.05 ns margin and sign-off read -0.054 ns at fast,
#   at the tail SRAMs' inputs, so it aims at +0.12 ns.
set eco_design_args {-slew_margin 40 -cap_margin 30 -match_cell_footprint -verbose}
set eco_setup_margin 0.30
set eco_hold_margin 0.12
repair_design {*}$eco_design_args
# The flow holds scan_mode low, where some of the test logic is constant and its fanout goes
# unchecked; sign-off's shift mode found a NAND2 with 13 loads (fanout limit 8) in R3 and R4. One
# more pass with scan_mode free repairs slew, capacitance and fanout in both modes.
unset_case_analysis [get_ports scan_mode]
repair_design {*}$eco_design_args
set_case_analysis 0 [get_ports scan_mode]
set eco_timing_args [list -match_cell_footprint -repair_tns 100 -verbose]
repair_timing {*}$eco_timing_args -setup -setup_margin $eco_setup_margin \
    -sequence "sizeup,swap,buffer,clone" -skip_buffer_removal
repair_timing {*}$eco_timing_args -hold -hold_margin $eco_hold_margin -setup_margin 0.0
repair_timing {*}$eco_timing_args -setup -setup_margin $eco_setup_margin \
    -sequence "sizeup,swap" -skip_buffer_removal
puts "routed repair, by the estimate of changed nets:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells that the repair left as they were are locked while the new and resized ones are legalised,
# except those that a new or resized cell now overlaps, which may make room for it. With every
# unchanged cell locked, a resized flip-flop was left overlapping the tie cell beside it (DPL-0033
# on R2's database); freeing every cell within 4 um of a change freed 8,153 cells, and the moves
# put 6,564 nets into the incremental route.
set bin 10.0
set dbu [$::eco_block getDbUnitsPerMicron]
set margin [expr {int(0.5 * $dbu)}]
set changed {}
set bins {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![info exists ::eco_before($name)] || [lindex $::eco_before($name) 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        set box [$inst getBBox]
        for {set x [expr {int([$box xMin] / $dbu / $bin)}]} {$x <= int([$box xMax] / $dbu / $bin)} {incr x} {
            dict lappend bins "$x,[expr {int([$box yMin] / $dbu / $bin)}]" $inst
        }
    }
}
set free {}
foreach inst [dict values $changed] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set x [expr {int($x1 / $dbu / $bin)}]} {$x <= int($x2 / $dbu / $bin)} {incr x} {
        for {set y [expr {int($y1 / $dbu / $bin)}]} {$y <= int($y2 / $dbu / $bin)} {incr y} {
            if {![dict exists $bins "$x,$y"]} {
                continue
            }
            foreach other [dict get $bins "$x,$y"] {
                set obox [$other getBBox]
                if {[$obox xMin] < $x2 && [$obox xMax] > $x1 && [$obox yMin] < $y2 && [$obox yMax] > $y1} {
                    dict set free [$other getName] 1
                }
            }
        }
    }
}
set locked {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed $name] || [dict exists $free $name]} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
utl::info FLW 943 "routed repair: [dict size $changed] new or resized cells placed with [dict size $free] unchanged cells that they overlap; [llength $locked] locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or that reach a new, moved or resized cell, counted for the log
set touched {}
foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[info exists ::eco_before($name)] && $::eco_before($name) eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach net [$::eco_block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name]
            && (![info exists ::eco_pins($name)] || $::eco_pins($name) ne [eco_net_pins $net])} {
        dict set touched $name 1
    }
}
utl::info FLW 941 "routed repair: [dict size $touched] nets at new, moved or resized cells or with new pins"

# Every signal wire is taken out and the design is routed again from a new global route. The
# incremental global route of the touched nets did not end: 4,653 nets ran for more than two hours
# in R1, and 6,564 and 4,536 nets on R2's database ran for over 15 minutes in its maze rounds
# (FastRouteCore::mazeRouteMSMD under GlobalRouter::updateDirtyRoutes) before they were stopped.
# A full route of this block takes about 5 minutes global and 35 detailed on 12 threads.
set destroyed 0
foreach net [$::eco_block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 942 "routed repair: $destroyed signal wires taken out"

source $::env(FASTROUTE_TCL)
pin_access
# On R2's database the new global route, with the placement locked, ended at 88 overflowing edges
# after 30 rounds (670 with a free placement). It gets 100 rounds here, and what overflow is left
# goes to the detailed router, whose violation count then decides whether the repaired database
# is used (see runs/index.rst).
set route_args_global [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt \
    -congestion_iterations 100 -allow_congestion -verbose]
global_route {*}$route_args_global
# Antennas are repaired on the new global route, as the flow's global routing step does: the layer
# jumpers of the first route go with its wires. Without this step, R3's routed repair met 521
# antenna nets after its detailed route, and each repair round then took a detailed route more.
# Five rounds, the flow's default for MAX_REPAIR_ANTENNAS_ITER_GRT.
# With overflow left in the new route, the antenna repair's own reroute stops at GRT-0232 (R5, 63
# edges over at lane 1's first channel), which would end the stage; the design is then routed
# globally again and its antennas are left to the rounds after the detailed route.
if {[catch {repair_antennas -iterations 5} message]} {
    utl::warn FLW 945 "routed repair: antenna repair on the new global route stopped ($message); routed globally again without it"
    global_route {*}$route_args_global
}
check_placement -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# No extraction after the new route: extract_parasitics drops the router's patches from the wires,
# and the session goes on to the filler cells and the saved databases. R3's routed repair extracted
# here and its sign-off found 15,604 Metal2, 2,622 Metal3 and 1,160 Metal4 minimum-area errors. The
# timing of the repaired database is sign-off's.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
