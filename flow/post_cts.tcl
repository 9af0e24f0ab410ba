# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
estimate_parasitics -placement

source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing -placement
detailed_placement
check_placement -verbose
