# congestion picture while the global router's usage is still in memory
if {[ord::openroad_gui_compiled]} {
    # the picture is a record, not a check, so a failure to draw it is reported and the run goes on
    if {[catch {gui::show "source $::env(LB_FLOW_DIR)/congestion_picture.tcl" false} message]} {
        utl::warn FLW 931 "no congestion picture saved at global route: $message"
    }
} else {
    utl::warn FLW 930 "openroad has no GUI, so no congestion picture is saved at global route"
}

# timing as the repair at global routing leaves it
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
