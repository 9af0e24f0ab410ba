# hand-off views, one folder for each revision
VIEWS = build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_SDC = constraints/lobster_bin.sdc

# Sign-off extracts once with the kit's nominal rules and scales capacitance by corner, and the
# views' parasitics follow it.
CAPACITANCE_slow = 1.12
CAPACITANCE_typ = 1.0
CAPACITANCE_fast = 0.88

# The ECO revision differs from the base in its port budgets only, which its own SDC sets.
ECO_SDC = constraints/lobster_bin_eco.sdc

.PHONY: views views-base views-eco views-ports views-ports-base views-ports-eco
views: views-base views-eco

# The views' func SDC against the project's constraints: the worst setup and hold slack at every
# port of the final database, with one corner loaded as sign-off times the block, under each of the
# two; fails on any port more than PORT_TOLERANCE ns apart at either corner.
PORT_CORNERS = slow fast
PORT_TOLERANCE = 0.002
views-ports: views-ports-base views-ports-eco

# the comparison on short lists: one within the tolerance passes, and one with a port 5 ps apart
# and a hold check on one side only fails with both named
.PHONY: port-compare-check
port-compare-check:
	mkdir -p build/ports
	awk -v tol=$(PORT_TOLERANCE) -v label=good -f scripts/port_slack_compare.awk \
	    tests/cases/port_slack_project.txt tests/cases/port_slack_view_good.txt
	! awk -v tol=$(PORT_TOLERANCE) -v label=bad -f scripts/port_slack_compare.awk \
	    tests/cases/port_slack_project.txt tests/cases/port_slack_view_bad.txt > build/ports/bad.txt
	grep -q '^bad: rst_n hold timed on one side only' build/ports/bad.txt
	grep -q '^bad: setup 5 ports timed, 1 more than 0.002 ns apart' build/ports/bad.txt
	grep -q '^bad: FAIL' build/ports/bad.txt

# A session that stops leaves no half-written view behind.
.DELETE_ON_ERROR:

# arguments: revision, flow variant, SDC (none for the base)
# The SDC is given on the flow's command line, since the flow's configuration sets LB_SDC_FILE and
# would override it from the environment.
define revision_views
$(1)_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lobster_bin/$(2)
$(1)_STEM = $(VIEWS)/$(1)/lobster_bin
$(1)_RUN = LB_VIEW_ODB=$(abspath $(FLOW_WORK)/results/ihp-sg13g2/lobster_bin/$(2)/6_final.odb) \
    LB_VIEW_STEM=$(abspath $(VIEWS)/$(1)/lobster_bin) LB_VIEW_LIBRARY=$(1) \
    $(ORFS) run FLOW_VARIANT=$(2) LB_SDC_FILE=$(abspath $(if $(3),$(3),$(VIEW_SDC)))

views-$(2): $$(addprefix $$($(1)_STEM),.gds .v .lef $(VIEW_CORNERS:%=_%.spef) $(VIEW_CORNERS:%=_%.lib) \
        $(VIEW_MODES:%=_%.sdc))

$$(addprefix $$($(1)_RESULTS)/6_final,.odb .gds .v):
	@echo "views-$(2): $$@ is missing, so the $(1) revision has no final database to hand off" >&2
	@exit 1

$$($(1)_STEM).gds: $$($(1)_RESULTS)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_STEM).v: $$($(1)_RESULTS)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_STEM).lef: $$($(1)_RESULTS)/6_final.odb flow/view_abstract.tcl
	mkdir -p $$(@D)
	$$($(1)_RUN) RUN_SCRIPT=$(CURDIR)/flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract

# one extraction, written once for each corner
$$(addprefix $$($(1)_STEM)_,$(VIEW_CORNERS:=.spef)) &: $$($(1)_RESULTS)/6_final.odb flow/extract.tcl
	mkdir -p $$(@D)
	LB_EXTRACT_ODB=$$(abspath $$<) \
	LB_EXTRACT_SCALES="$$(foreach corner,$(VIEW_CORNERS),$$(abspath $$($(1)_STEM))_$$(corner).spef $$(CAPACITANCE_$$(corner)))" \
	    $(ORFS) run FLOW_VARIANT=$(2) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=view_extract

# one session for each mode, with every corner loaded
$$(addprefix $$($(1)_STEM)_,$(VIEW_MODES:=.sdc)): $$($(1)_STEM)_%.sdc: $$($(1)_RESULTS)/6_final.odb \
        $$(addprefix $$($(1)_STEM)_,$(VIEW_CORNERS:=.spef)) $(VIEW_SDC) $(3) flow/view_constraints.tcl
	SIGNOFF_MODE=$$* $$($(1)_RUN) CORNERS="$(VIEW_CORNERS)" RUN_SCRIPT=$(CURDIR)/flow/view_constraints.tcl \
	    RUN_LOG_NAME_STEM=view_constraints_$$*

# One session for each corner: with several corners loaded, the fast model takes the slow corner's
# clock-to-output.
$$(addprefix $$($(1)_STEM)_,$(VIEW_CORNERS:=.lib)): $$($(1)_STEM)_%.lib: $$($(1)_RESULTS)/6_final.odb \
        $$($(1)_STEM)_%.spef $$($(1)_STEM)_func.sdc flow/view_model.tcl
	$$($(1)_RUN) CORNERS=$$* RUN_SCRIPT=$(CURDIR)/flow/view_model.tcl RUN_LOG_NAME_STEM=view_model_$$*

views-ports-$(2): $$($(1)_STEM)_func.sdc $$(addprefix $$($(1)_STEM)_,$(PORT_CORNERS:=.spef))
	status=0; for corner in $(PORT_CORNERS); do \
	    for side in project view; do \
	        sdc=$$$$([ $$$$side = project ] && echo $(abspath $(if $(3),$(3),$(VIEW_SDC))) || echo $$(abspath $$<)); \
	        SIGNOFF_MODE=func $$($(1)_RUN) CORNERS=$$$$corner LB_PORTS_SDC=$$$$sdc \
	            LB_PORTS_OUT=$$(abspath $$($(1)_STEM))_ports_$$$${side}_$$$$corner.txt \
	            RUN_SCRIPT=$(CURDIR)/flow/view_ports.tcl RUN_LOG_NAME_STEM=view_ports_$$$${side}_$$$$corner \
	            > /dev/null || exit 1; \
	    done; \
	    awk -v tol=$(PORT_TOLERANCE) -v label="$(1) $$$$corner" -f scripts/port_slack_compare.awk \
	        $$($(1)_STEM)_ports_project_$$$$corner.txt $$($(1)_STEM)_ports_view_$$$$corner.txt || status=1; \
	done; exit $$$$status
endef

$(eval $(call revision_views,lobster_bin,base,))
$(eval $(call revision_views,lobster_bin_eco,eco,$(ECO_SDC)))
