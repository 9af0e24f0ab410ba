source /opt/signoff/sdc.tcl

# the flow names no mode, so it times func with the test pins left free
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# port budgets
set budget(vtx) 2.9
set budget(mem) 4.7
set budget(rnd) 3.3
set budget(ahb) 7.6
set budget(irq) 7.6
set budget(other) 2.9
set budget(shift) 16.0
if {[info exists ::env(LB_BUDGETS)]} {
    source $::env(LB_BUDGETS)
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 40.0 [get_ports clk]
    create_clock -name hclk -period 40.0 [get_ports hclk]
    set_clock_uncertainty -setup 0.45 [get_clocks {clk hclk}]
} else {
    create_clock -name clk -period 7.25 [get_ports clk]
    create_clock -name hclk -period 15.15 [get_ports hclk]
    set_clock_uncertainty -setup 0.22 [get_clocks clk]
    set_clock_uncertainty -setup 0.45 [get_clocks hclk]
}
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test pins
if {[info exists ::env(SIGNOFF_MODE)]} {
    set test_level [expr {$mode eq "shift" ? 1 : 0}]
    # scan_en is held low in functional operation, so only the functional path through each scan mux is live;
    # in the shift mode it is left free, so that its transitions are timed against the shift clock with the
    # 16 ns test budget at every scan flip-flop, clock gate and SRAM enable gate
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_en]
    }
    # scan_mode is static in both modes, low in functional operation and high while shifting
    set_case_analysis $test_level [get_ports scan_mode]
} else {
    # the flow times the functional mode, where scan_mode is low; the reset bypass it selects is timed in the shift mode
    set_case_analysis 0 [get_ports scan_mode]
}

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: vertex input
set vtx_in [get_ports {vtx_valid vtx_data[*] vtx_list[*] vtx_eos vtx_eol}]
set vtx_out [get_ports vtx_ready]

# clk: memory write
set mem_in [get_ports mem_ready]
set mem_out [get_ports {mem_valid mem_addr[*] mem_data[*] mem_strb[*] mem_last}]

# clk: renderer handoff
set rnd_in [get_ports rnd_ready]
set rnd_out [get_ports {rnd_valid rnd_tile[*] rnd_list[*] rnd_head[*] rnd_empty rnd_last}]

# hclk: AHB-Lite slave and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set irq_out [get_ports irq]

# hclk: hresetn is the AHB-Lite HRESETn, released synchronously by the system, so it is timed as a data input
# for recovery and removal with the AHB-Lite budget
set hresetn_in [get_ports hresetn]

# clk: static test inputs, timed in the flow where they are left free
set test_in [get_ports {scan_en scan_mode}]

# scan chains 0 to 6 run on clk and chain 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_in [get_ports {scan_in[7]}]
set fabric_scan_out [get_ports {scan_out[7]}]

if {$mode eq "shift"} {
    set_input_delay {*}$core -max $budget(shift) [concat $vtx_in $mem_in $rnd_in $test_in $core_scan_in]
    set_output_delay {*}$core -max $budget(shift) [concat $vtx_out $mem_out $rnd_out $core_scan_out]
    set_input_delay {*}$fabric -max $budget(shift) [concat $ahb_in $hresetn_in $fabric_scan_in]
    set_output_delay {*}$fabric -max $budget(shift) [concat $ahb_out $irq_out $fabric_scan_out]
} else {
    set_input_delay {*}$core -max $budget(vtx) $vtx_in
    set_output_delay {*}$core -max $budget(vtx) $vtx_out
    set_input_delay {*}$core -max $budget(mem) $mem_in
    set_output_delay {*}$core -max $budget(mem) $mem_out
    set_input_delay {*}$core -max $budget(rnd) $rnd_in
    set_output_delay {*}$core -max $budget(rnd) $rnd_out
    set_input_delay {*}$core -max $budget(other) [concat $test_in $core_scan_in]
    set_output_delay {*}$core -max $budget(other) $core_scan_out
    set_input_delay {*}$fabric -max $budget(ahb) [concat $ahb_in $hresetn_in]
    set_output_delay {*}$fabric -max $budget(ahb) $ahb_out
    set_output_delay {*}$fabric -max $budget(irq) $irq_out
    set_input_delay {*}$fabric -max $budget(other) $fabric_scan_in
    set_output_delay {*}$fabric -max $budget(other) $fabric_scan_out
}
if {![info exists ::env(SIGNOFF_MODE)]} {
    # the flow leaves scan_en free so that shift paths get hold repair; its setup is timed by sign-off in the
    # shift mode, against the 40 ns shift clock with the 16 ns test budget, not against the core period
    set_false_path -setup -from [get_ports scan_en]
}
set_input_delay {*}$core -min 0.0 [concat $vtx_in $mem_in $rnd_in $test_in $core_scan_in]
set_output_delay {*}$core -min 0.0 [concat $vtx_out $mem_out $rnd_out $core_scan_out]
set_input_delay {*}$fabric -min 0.0 [concat $ahb_in $hresetn_in $fabric_scan_in]
set_output_delay {*}$fabric -min 0.0 [concat $ahb_out $irq_out $fabric_scan_out]

# scan_en in the shift mode: it also reaches the flip-flops and clock gates of the hclk chain, so it has
# the test budget against hclk as well as against clk; each of its four launch and capture pairs is timed
# against the 40 ns shift period, the crossing pairs as synchronous paths, as below
if {$mode eq "shift"} {
    set_input_delay {*}$fabric -max $budget(shift) -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_en]
}

# rst_n: asserted asynchronously and released through the core's two-flop synchroniser, so bound its wire delay to one core period
set_max_delay 7.25 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: the synchroniser absorbs the release, so there is no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# In the func mode the clocks are asynchronous. In the shift mode the tester drives both from its one 40 ns
# shift clock on the same edge (LOBSTER-BIN integration notes, Clocks and resets), so paths between them are
# timed for setup as synchronous paths of that period, which is what times scan_en into the other domain.
if {$mode eq "func"} {
    # clk to hclk: the clocks are asynchronous and every crossing enters a synchroniser or a bundle qualified by one, so bound the wire delay to one core period
    set_max_delay 7.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # hclk to clk: bounded like the other direction
    set_max_delay 7.25 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
}
# clk and hclk: the synchronisers resolve any phase, so there is no hold relation between the domains; in the shift
# mode scan_en is high while the clocks pulse and no chain crosses between the domains, so no captured path crosses
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# hclk and clk: no hold relation, as above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

