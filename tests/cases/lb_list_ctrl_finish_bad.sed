# Bad input for scripts/fault_bench.tcl (make bench-faults): applied to rtl/lb_list_ctrl.v, it makes the
# list controller leave the end of the handoff, with the list-done event, in a cycle in which the
# record with rnd_last is not taken, so test=protocol must fail while that record is held.
s/^\( *\)if (taken_last) begin$/\1if (!(taken_last)) begin/
