# =============================================================================
# reports.mk : targets of the final routed layout
# =============================================================================

# Included after tools.mk and Makefile.flow (FLOW_DIR, LAYOUT, PYTHON).
# REPORTS_FROM holds floorplan.def, final.def and final.odb of one run;
# REPORTS_FLOORPLAN names the floorplan where it lies elsewhere.
REPORTS_FROM      ?= $(FLOW_DIR)
REPORTS_FLOORPLAN ?= $(REPORTS_FROM)/floorplan.def
REPORTS_DIR       ?= $(FLOW_DIR)/final_reports

.PHONY: final-reports

# Cell count, utilization at the floorplan and at the end, Vt mix and
# port-register skew at SS, TT and FF. Every script runs, and the target
# fails if any of them fails.
final-reports: $(REPORTS_DIR)/final_clock_SS.rpt $(REPORTS_DIR)/final_clock_TT.rpt \
               $(REPORTS_DIR)/final_clock_FF.rpt
	status=0; \
	$(PYTHON) scripts/cell_count.py $(REPORTS_FROM)/final.def || status=1; \
	$(PYTHON) scripts/utilization.py $(REPORTS_FLOORPLAN) $(REPORTS_FROM)/final.def || status=1; \
	$(PYTHON) scripts/vt_mix.py $(REPORTS_FROM)/final.def || status=1; \
	$(PYTHON) scripts/port_skew.py $^ || status=1; \
	exit $$status

# One laypnr session a corner
$(REPORTS_DIR)/final_clock_%.rpt: $(REPORTS_FROM)/final.def scripts/clock_report.tcl $(SDC)
	@mkdir -p $(REPORTS_DIR)
	CLOCK_REPORT_STAGE=final CLOCK_REPORT_DB=$(REPORTS_FROM)/final.odb CLOCK_REPORT_CORNER=$* \
	CLOCK_REPORT_FILE=$@ $(LAYOUT) -exit scripts/clock_report.tcl > $(REPORTS_DIR)/clock_report_$*.log 2>&1 \
	    || { tail -20 $(REPORTS_DIR)/clock_report_$*.log; rm -f $@; exit 1; }

# =============================================================================
# Power and delay cells
# =============================================================================

.PHONY: power-report hold-cells

# Sign-off's per-instance power table by cell class and by unit
# (runs/power_01.rst). It reads the table of the last `make signoff`.
POWER_FROM ?= build/signoff/full
POWER_FLAGS ?=
power-report:
	$(PYTHON) scripts/power_breakdown.py $(POWER_FROM)/power/instances.tsv \
	    --report $(POWER_FROM)/report.json --units $(POWER_FLAGS)

# Delay cells of the routed netlist, by the class of path they delay
hold-cells: $(FLOW_DIR)/eco.odb
	$(PYTHON) scripts/hold_cells.py $(FLOW_DIR)/final.v
