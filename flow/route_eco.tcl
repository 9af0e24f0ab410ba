# Repair on the routed database against extracted parasitics, then a new route of the whole
# design. It runs ahead of the filler cells and leaves the repaired database as 5_2_route_eco.odb.
set ::eco_block [ord::get_db_block]

# extracted parasitics at sign-off's corners
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
proc eco_parasitics {stage} {
    set spef $::env(RESULTS_DIR)/5_2_${stage}.spef
    if {![info exists ::eco_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::eco_corner_defined 1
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

# what each instance is before the repair
foreach inst [$::eco_block getInsts] {
    set ::eco_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_design_helper
source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing {}
detailed_placement
check_placement -verbose

# nets at new, moved or resized instances, counted for the log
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
            dict set touched [$net getName] $net
        }
    }
}
utl::info FLW 941 "routed repair: [dict size $touched] nets at new, moved or resized cells"

# Every signal wire is taken out and the design is routed again from a new global route. In run R1
# the repair touched 4,653 nets, and the incremental global route of those nets ran for more than
# two hours in the router's maze rounds without ending, while a full route of this block takes
# about 5 minutes global and 35 detailed on 12 threads.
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
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -congestion_iterations 30 -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

eco_parasitics eco
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
