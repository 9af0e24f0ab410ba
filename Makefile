SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
SIGNOFF_CONFIG = signoff/lobster_bin.toml
THREADS ?= 8

.PHONY: all ci bench bench-tiles2 bench-faults function early model signoff record clean xcheck increment-check mutant-proofs mutant-proofs-bad
all: ci

include flow/flow.mk
include eco/eco.mk

# function checks on the sources
# signoff builds the testbench with make of its own, which must not join this make's job server
SIGNOFF = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL signoff

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# the screen-covering run with TILES of 2, which the sign-off bench cannot build
bench-tiles2:
	tclsh scripts/two_tile_bench.tcl

# faults from tests/cases/ put into a copy of the RTL, each seen to fail the bench run that holds its test
bench-faults:
	tclsh scripts/fault_bench.tcl -sed tests/cases/lb_list_ctrl_finish_bad.sed -file rtl/lb_list_ctrl.v \
	    -run +test=protocol -expect "held last record: irq high"

# constraints and taps on the placed database
early: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# four-state reset check of the RTL
xcheck:
	tclsh scripts/reset_xcheck.tcl

# lookahead increment equal to + 1, and the check seen to fail on a bad copy
increment-check:
	bash scripts/increment_check.sh rtl/lb_increment.v
	mkdir -p build/increment
	sed -f tests/cases/lb_increment_bad.sed rtl/lb_increment.v > build/increment/lb_increment_bad.v
	! cmp -s rtl/lb_increment.v build/increment/lb_increment_bad.v
	! bash scripts/increment_check.sh build/increment/lb_increment_bad.v > /dev/null

# sequential equivalence of the sign-off's surviving mutants to the design, and the proof seen to
# fail on a bad mutation at the same cell; a time-out, an error or an unproven point fails, and each
# proof runs on one thread, so make -j sets how many threads are used
MUTANTS = 94
MUTANT_LIMIT = 300
MUTANT_PROOF = YOSYS_MAX_THREADS=1 timeout $(MUTANT_LIMIT) yosys -q -c scripts/mutant_proofs.tcl
.PHONY: $(MUTANTS:%=mutant-proof-%) $(MUTANTS:%=mutant-proof-%-bad)

mutant-proofs: $(MUTANTS:%=mutant-proof-%)

mutant-proofs-bad: $(MUTANTS:%=mutant-proof-%-bad)

$(MUTANTS:%=mutant-proof-%): mutant-proof-%:
	mkdir -p build/mutants
	$(MUTANT_PROOF) -l build/mutants/$*.log -- $* || { [ $$? = 124 ] && echo "FAIL mutant $*: no verdict in $(MUTANT_LIMIT) s"; exit 1; }

$(MUTANTS:%=mutant-proof-%-bad): mutant-proof-%-bad:
	mkdir -p build/mutants
	! $(MUTANT_PROOF) -l build/mutants/$*_bad.log -- $* tests/cases/mutant_$*_bad.tcl > build/mutants/$*_bad.txt 2>&1
	grep "^FAIL mutant $*: .* unproven" build/mutants/$*_bad.txt

ci: function bench-tiles2 bench-faults xcheck increment-check port-compare-check early eco-lock mutant-proofs mutant-proofs-bad

# own checks of the final database: floorplan and scan targets, port registers, clock tree,
# scan flush through every chain and the four-state reset check; each runs and prints its verdict
# whatever the one before gave, and the target fails if any of them fails
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
OWN_REPORTS = build/own
.PHONY: own-checks
own-checks: flow-finish
	mkdir -p $(OWN_REPORTS)
	status=0; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_ODB=$(FINAL_ODB) | tee $(OWN_REPORTS)/floorplan.txt || status=1; \
	LB_ODB=$(FINAL_ODB) openroad -no_splash -exit -threads 1 scripts/port_registers.tcl | tee $(OWN_REPORTS)/port_registers.txt || status=1; \
	ODB_FILE=$(FINAL_ODB) SPEF_FILE=$(FLOW_RESULTS)/6_final.spef tclsh scripts/clock_report.tcl | tee $(OWN_REPORTS)/clock_report.txt || status=1; \
	tclsh scripts/scan_flush.tcl $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.tsv | tee $(OWN_REPORTS)/scan_flush.txt || status=1; \
	tclsh scripts/reset_xcheck.tcl | tee $(OWN_REPORTS)/reset_xcheck.txt || status=1; \
	exit $$status

# full rebuild to GDS, then the base's sign-off and own checks beside the ECO revision (its flow from
# the base's final database, its sign-off and its checks), each side with half the threads, since
# one after the other they took about 3.5 hours after the flow (R8: base sign-off 85 minutes, own
# checks 20, ECO 30, ECO sign-off 75). The base side's output goes to build/signoff/base.log and is
# printed when both sides end. Each part runs whatever the others give, and the target fails if any
# of them fails.
HALF_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
define signoff_both
	mkdir -p build/signoff; rm -f build/signoff/base.status build/signoff/own.status; status=0; \
	{ $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(HALF_THREADS) --out build/signoff/full $(1) \
	      > build/signoff/base.log 2>&1; echo $$? > build/signoff/base.status; \
	  $(MAKE) --no-print-directory -k own-checks >> build/signoff/base.log 2>&1; \
	  echo $$? > build/signoff/own.status; } & \
	$(MAKE) --no-print-directory eco-signoff THREADS=$(HALF_THREADS) FLOW_THREADS=$(HALF_THREADS) \
	    ECO_SIGNOFF_ARGS=$(1) || status=1; \
	wait; cat build/signoff/base.log; \
	[ "$$(cat build/signoff/base.status 2>/dev/null)" = 0 ] || status=1; \
	[ "$$(cat build/signoff/own.status 2>/dev/null)" = 0 ] || status=1; \
	exit $$status
endef

signoff: flow-finish
	$(call signoff_both,)

record: flow-finish
	$(call signoff_both,--record)

clean:
	rm -rf $(FLOW_WORK) build/signoff
