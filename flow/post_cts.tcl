# Port budgets count from the built tree's mean arrival, so the constraints are read again before
# the tree is balanced and repair starts.
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
estimate_parasitics -placement

# clock nets over the fanout limit split, then the designed tree's taps balanced by delay buffers at
# their inputs (flow/clock_tree.tcl)
lb_ct::split_fanout 8
estimate_parasitics -placement
lb_ct::balance
lb_ct::balance
detailed_placement
estimate_parasitics -placement

source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing -placement
detailed_placement
check_placement -verbose

# Repair is done with the tree. Antenna repair at global routing adds diodes to its nets, which a
# net marked dont_touch would refuse.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match "ctree_*" [$net getName]]} {
        $net setDoNotTouch 0
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match "ctree_*" [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
