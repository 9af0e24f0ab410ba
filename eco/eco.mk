ECO_SIGNOFF_CONFIG = signoff/lobster_bin_eco.toml
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lobster_bin/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
ECO_START = $(FLOW_RESULTS)/6_final.odb

.PHONY: eco eco-signoff eco-lock check-eco check-eco-bad

# The ECO revision starts from the base revision's final database, which this file never builds:
# 'make flow-finish' does, from the frozen RTL and scripts. It ends as the base does, with the
# final database, netlist, parasitics and GDS of the flow variant eco.
eco: | $(ECO_START)
	mkdir -p $(ECO_RESULTS)
	LB_ECO_START=$(abspath $(ECO_START)) LB_ECO_SDC_FILE=$(CURDIR)/constraints/lobster_bin_eco.sdc \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_ORFS) do-6_report do-gds

# cells, clock tree, pins and outline of the ECO against the base, and the check seen to fail on a
# copy with one flip-flop moved
CHECK_ECO = openroad -no_splash -exit -threads 1 scripts/check_eco.tcl
check-eco:
	mkdir -p $(OWN_REPORTS)
	LB_BASE_ODB=$(ECO_START) LB_ECO_ODB=$(ECO_RESULTS)/6_final.odb $(CHECK_ECO) | tee $(OWN_REPORTS)/eco.txt

check-eco-bad:
	mkdir -p build/eco_bad
	LB_ECO_ODB=$(ECO_RESULTS)/6_final.odb LB_BAD_ODB=build/eco_bad/6_final.odb \
	    openroad -no_splash -exit -threads 1 tests/cases/eco_bad.tcl
	! LB_BASE_ODB=$(ECO_START) LB_ECO_ODB=build/eco_bad/6_final.odb $(CHECK_ECO) > build/eco_bad/check.txt
	grep -q '^FAIL: flip-flops: 1 moved' build/eco_bad/check.txt

# The ECO's own sign-off and checks run whatever the one before gave, and the target fails if any
# of them fails. The floorplan and port register checks are the base's, with the vertex pins on
# the north edge. ECO_SIGNOFF_ARGS takes --record from 'make record'.
eco-signoff: eco
	mkdir -p $(OWN_REPORTS)
	status=0; $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/eco $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory check-eco-bad || status=1; \
	LB_VTX_EDGE=north $(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
	    | tee $(OWN_REPORTS)/eco_floorplan.txt || status=1; \
	LB_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_splash -exit -threads 1 scripts/port_registers.tcl \
	    | tee $(OWN_REPORTS)/eco_port_registers.txt || status=1; \
	exit $$status

eco-lock:
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock --out build/signoff/eco_lock
