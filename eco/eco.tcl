source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LB_ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(LB_ECO_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# The filler cells go first. Removed after the parasitics are set up, their supply pins leave the
# estimator with changes that the repair refuses (EST-0104 on R7's final database).
remove_fillers

# base parasitics
# The routed base is extracted in a session of its own with the rules and via resistances that
# sign-off uses, and its capacitance scaled per corner as sign-off scales it. Nets that the ECO
# changes are estimated from their placement.
estimate_parasitics -placement
set ::env(LB_EXTRACT_ODB) $::env(LB_ECO_START)
set ::env(LB_EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_base.spef
exec openroad -no_splash -no_init -threads 1 -exit $::env(LB_FLOW_DIR)/extract.tcl >& $::env(LOG_DIR)/6_0_extract.log
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(LB_EXTRACT_SPEF) > $::env(RESULTS_DIR)/6_0_base_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base_$corner.spef
    file delete $::env(RESULTS_DIR)/6_0_base_$corner.spef
}
# The port budgets take their reference pins from the clock arrivals when the SDC is read, so it is
# read again on the extraction, as the base's routed repair does, to time the ports as sign-off does.
read_sdc $::env(LB_ECO_SDC_FILE)

set vtx_in [get_ports {vtx_valid vtx_data[*] vtx_list[*] vtx_eos vtx_eol}]
set rnd_out [get_ports {rnd_valid rnd_tile[*] rnd_list[*] rnd_head[*] rnd_empty rnd_last}]
puts "ECO budgets on the base layout:"
report_checks -path_delay max -from $vtx_in -format end -group_path_count 3
report_checks -path_delay max -to [get_ports vtx_ready] -format end
report_checks -path_delay max -from [get_ports rnd_ready] -format end -group_path_count 3
report_checks -path_delay max -to $rnd_out -format end -group_path_count 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# Every change from here on is tracked by the global router, which then routes only the nets whose
# wires are taken out.
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
# The repair buffers a net along its global route unless the estimate's source is the placement, and
# on R9's final database that route reached 1 of the 8 pins of net53530 (RSZ-0074 in the
# repair_design after hold repair). Changed nets are estimated from their placement, as above.
est::set_parasitics_src placement

# cells as the base placed them
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# vertex pins
# They move to the north edge above the northwest strip, from 10 um inside the core's west end,
# in bus order from the west at two Metal2 tracks, the pitch of the other north pins.
set names {}
foreach bterm [$block getBTerms] {
    if {[string match vtx_* [$bterm getName]]} {
        lappend names [$bterm getName]
    }
}
set x [expr {[[$block getCoreArea] xMin] / double($dbu) + 10.0}]
set y [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach name [lsort -dictionary $names] {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.72} -force_to_die_boundary -placed_status
    set x [expr {$x + 0.96}]
}
# The global router follows connections, not pin shapes, so each moved pin is joined to its net again.
foreach name $names {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
}
utl::info FLW 960 "[llength $names] vertex pins on the north edge"

puts "ECO budgets with the vertex pins moved:"
report_checks -path_delay max -from $vtx_in -format end -group_path_count 3
report_checks -path_delay max -to [get_ports vtx_ready] -format end

# repair
# Flip-flops, latches, clock gates, macros and every cell and net of the clock tree, dummy loads
# included, are kept as they are, so the repair may only size and buffer the other logic. Buffers
# and inverters of the tree and the clock nets are marked not to be touched. Registers are not,
# because the repair then cannot put a hold buffer in front of their data pins or an SRAM's
# (RSZ-3006 on R7's routed database); no register master may be chosen instead, so none is resized.
set kept {}
set tree {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set kept [$inst getName] $inst
    }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
            dict set kept [$inst getName] $inst
            dict set tree [$inst getName] $inst
        }
    }
}
set held {}
foreach object [concat $clock_nets [dict values $tree]] {
    if {![$object isDoNotTouch]} {
        $object setDoNotTouch 1
        lappend held $object
    }
}
set registers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential] && ![$master isBlock]} {
            lappend registers [$master getName]
        }
    }
}
set register_cells [get_lib_cells $registers]
set_dont_use $register_cells
utl::info FLW 961 "[llength $clock_nets] clock nets and [dict size $kept] registers, macros and clock cells kept"

# The design-rule repair works on the vertex pins' nets only; every other signal net is held as the
# base routed and repaired it. On R16 a repair of the whole design put a 1x buffer after fanout55961
# (fanout 10 over the cells' limit of 8, which sign-off reports but does not hold to), leaving the
# same fanout on the new buffer, and its 250 fF of routed load cost the lane 2 path
# u_lane2.oq_after_part[34] to u_lane2.oq_data[94] 0.74 ns: -0.365 ns at sign-off, where the setup
# repair, on the placement estimate, had read +0.007 ns.
set vtx_nets {}
foreach name $names {
    dict set vtx_nets [[[$block findBTerm $name] getNet] getName] 1
}
proc eco_hold_other_nets {block vtx_nets} {
    set held_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $vtx_nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held_nets $net
    }
    return $held_nets
}
proc eco_release_nets {held_nets} {
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
}
set design_args {-slew_margin 10 -cap_margin 10 -match_cell_footprint}
set held_nets [eco_hold_other_nets $block $vtx_nets]
utl::info FLW 969 "design-rule repair on [dict size $vtx_nets] vertex pin nets, [llength $held_nets] other nets held"
repair_design {*}$design_args
eco_release_nets $held_nets
repair_timing -setup -setup_margin 0.0 -sequence "sizeup,swap,buffer" -skip_buffer_removal -match_cell_footprint -repair_tns 100
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -match_cell_footprint -repair_tns 100
# The second pass of repair_design only takes up what the timing repair left. On R9's final database
# it stopped at RSZ-0074 on net53530 (its global route reached 1 of its 8 pins after the setup
# repair resized a cell on it), with the estimate's source set to the placement too. It is then
# reported and the ECO goes on; whatever stays over a limit is listed below and judged by sign-off.
set held_nets [eco_hold_other_nets $block $vtx_nets]
if {[catch {repair_design {*}$design_args} message]} {
    utl::warn FLW 965 "ECO: the second repair_design stopped: $message"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_release_nets $held_nets
foreach object $held {
    $object setDoNotTouch 0
}
unset_dont_use $register_cells

puts "ECO budgets after the repair, changed nets estimated:"
report_checks -path_delay max -from $vtx_in -format end -group_path_count 3
report_checks -path_delay max -to $rnd_out -format end -group_path_count 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 2

# legalisation
# Unchanged cells are locked while the new and resized ones are legalised. The logic cells that a
# new or resized cell overlaps in its row are left free to make room; kept cells never are.
set bin 20
set changed {}
set row_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $kept $name]} {
        continue
    }
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
        continue
    }
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $dbu / $bin}]} {$column <= [$box xMax] / $dbu / $bin} {incr column} {
        dict lappend row_cells "[$box yMin],$column" $inst
    }
}
set free {}
foreach inst [dict values $changed] {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $dbu / $bin}]} {$column <= [$box xMax] / $dbu / $bin} {incr column} {
        if {![dict exists $row_cells "[$box yMin],$column"]} {
            continue
        }
        foreach other [dict get $row_cells "[$box yMin],$column"] {
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
                dict set free [$other getName] 1
            }
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $name] && ![dict exists $free $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 962 "[dict size $changed] new or resized cells legalised with [dict size $free] neighbours free, [llength $locked] cells locked"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets routed again: the vertex pins' nets and every net of a new, resized or moved cell
set touched {}
foreach name $names {
    set net [[$block findBTerm $name] getNet]
    dict set touched [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 963 "[dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# An ECO's detailed route can stop on a pin without an access point (DRT-1231) on a net that the
# ECO did not touch. That net's wire is taken out as well and the route started again.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_0_eco_maze.log -verbose 1]
for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
    set stuck {}
    foreach word [regexp -all -inline {[^\s/()]+/[^\s/()]+} $message] {
        set inst [$block findInst [file dirname $word]]
        if {$inst ne "NULL" && [$inst findITerm [file tail $word]] ne "NULL"} {
            set net [[$inst findITerm [file tail $word]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend stuck [$net getName]
            }
        }
    }
    if {$attempt == 3 || $stuck eq {}} {
        error "detailed route failed: $message"
    }
    utl::warn FLW 964 "detailed route stopped ($message); routing [join $stuck] again"
}

# Long rerouted nets can break the antenna rules again, so repair and route until they hold.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -allow_congestion
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file delete $::env(LB_EXTRACT_SPEF)
