# congestion picture while the global router's usage is still in memory
if {[ord::openroad_gui_compiled]} {
    # the picture is a record, not a check, so a failure to draw it is reported and the run goes on
    if {[catch {gui::show "source $::env(LB_FLOW_DIR)/congestion_picture.tcl" false} message]} {
        utl::warn FLW 931 "no congestion picture saved at global route: $message"
    }
} else {
    utl::warn FLW 930 "openroad has no GUI, so no congestion picture is saved at global route"
}

# timing as global routing leaves it
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1

# Repair against global-route parasitics, the point at which runs are judged. The routed repair of
# run R1 had to fix slew, capacitance and hold on 4,653 nets of the routed database, and its
# incremental global routing did not end, so the bulk of the repair is done here, where the router
# still holds its own state.
# The resizer runs outside the router's incremental window (EST-0104 otherwise), and the nets
# that legalization touches are routed again inside it.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
source $::env(LB_FLOW_DIR)/buffer_chains.tcl
lb_repair_timing {}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
