# Long leaf wires of the tree are buffered before repair. Where a branch point of the tree falls
# in a macro or a sparse region, its buffer stands up to 800 um from its sinks: on the tree
# database of run B0, ten register clock pins had over 250 ps of slew at slow (0.49 ns on an SRAM
# capture flip-flop, 0.27 ns on the head slot registers). With wires of at most 250 um, the worst
# was 0.18 ns.
repair_clock_nets -max_wire_length 250

# Clock buffers below the 8x drive are raised to it. The wire buffers put in above and at the
# tree's root include 1x to 4x cells: in run R3 a 2x one drove 210 fF of leaf wire to a tail
# SRAM's clock pin with 0.66 ns of slew, and that SRAM was clocked 1.0 ns after the others at
# global route, which set both the worst hold at the SRAM inputs and setup from its read data.
# Raising R3's 86 such buffers on its tree database (own session, global route of 30 rounds) took
# that SRAM from 5.458 to 4.911 ns and the spread of the 16 SRAM clock pins from 1.30 to 0.85 ns.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set raised 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst swapMaster $strong
        incr raised
    }
}
utl::info FLW 944 "$raised clock buffers raised to sg13g2_buf_8"
detailed_placement

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LB_SDC_FILE)
estimate_parasitics -placement

source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing -placement
detailed_placement
check_placement -verbose
