# Long leaf wires of the tree are buffered before repair. Where a branch point of the tree falls
# in a macro or a sparse region, its buffer stands up to 800 um from its sinks: on the tree
# database of run B0, ten register clock pins had over 250 ps of slew at slow (0.49 ns on an SRAM
# capture flip-flop, 0.27 ns on the head slot registers). With wires of at most 250 um, the worst
# was 0.18 ns.
repair_clock_nets -max_wire_length 250
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
estimate_parasitics -placement

source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing -placement
detailed_placement
check_placement -verbose
