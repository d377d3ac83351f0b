# =============================================================================
# route.mk : clock tree, routing, ECO, GDS and equivalence targets
# =============================================================================

# Included after tools.mk, whose layout_stage, content_stamp and FLOW_DIR
# it uses.

EQUIV_DIR    := $(FLOW_DIR)/equivalence
CLOCK_STAGE  ?= final
FINISH_PY    ?= $(PYTHON_EXE)

.PHONY: cts route eco final flow-ci equivalence clock-report

cts: $(FLOW_DIR)/cts.odb

route: $(FLOW_DIR)/route.odb

eco: $(FLOW_DIR)/eco.odb

final: $(FLOW_DIR)/final.gds

# =============================================================================
# Layout stages
# =============================================================================

$(eval $(call layout_stage,cts,$(FLOW_DIR)/place.odb $(SDC) flow/corners.tcl flow/scan_restitch.tcl))
$(eval $(call layout_stage,route,$(FLOW_DIR)/cts.odb $(SDC) flow/corners.tcl))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/route.odb $(SDC) flow/corners.tcl))

# route writes final.def and eco writes it again.
$(FLOW_DIR)/final.def: $(FLOW_DIR)/eco.odb
	@test -s $@ || { echo "final.def: not written by the ECO stage"; exit 1; }

# =============================================================================
# GDS
# =============================================================================

$(FLOW_DIR)/final_gds.stamp: $(FLOW_DIR)/final.def FORCE
	$(call content_stamp,flow/finish.py $(FLOW_DIR)/final.def,$(FINISH_PY) flow/finish.py)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.stamp
	$(FINISH_PY) flow/finish.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/finish.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/finish.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "finish: no GDS written"; exit 1; }

# =============================================================================
# Clock report
# =============================================================================

# Skew, insertion and slew of each clock, one run a corner
clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	for corner in SS TT FF; do \
	    CLOCK_REPORT_STAGE=$(CLOCK_STAGE) CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_FILE=$(REPORT_DIR)/$(CLOCK_STAGE)_clock_$$corner.rpt \
	        $(LAYOUT) -exit scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/clock_report_$$corner.log; exit 1; }; \
	done
	cat $(REPORT_DIR)/$(CLOCK_STAGE)_clock_TT.rpt

# =============================================================================
# Continuous integration
# =============================================================================

# The flow through the ECO stage, whose final.def and final.v are the ones
# that sign-off and the scan flush judge. The route stage stops on
# global-route overflow.
flow-ci: $(FLOW_DIR)/eco.odb

# Routed netlist against the RTL, in two steps: the RTL against the
# synthesized netlist (with the synthesis stages as hints), then the
# synthesized netlist against the routed one (tools/README.rst, section 4).
# The ECO stage writes final.v.
equivalence: $(FLOW_DIR)/eco.odb $(SYNTH_NETLIST)
	tools/equivalence.sh $(FLOW_DIR)/final.v $(SYNTH_NETLIST) $(EQUIV_DIR)
