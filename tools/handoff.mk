# =============================================================================
# handoff.mk : hand-off views from the final layout
# =============================================================================

# Included after tools.mk and Makefile.flow (FLOW_DIR, LAYOUT, PYTHON,
# LANES). HANDOFF_FROM holds the final layout: final.odb, final.def and
# final.gds. It is a variable of its own because FLOW_DIR pointed at
# another folder would have the flow's rules rebuild the stages there.
HANDOFF_FROM ?= $(FLOW_DIR)
HANDOFF_DIR  ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/reports
KLAYOUT_PY   ?= $(PYTHON_EXE)

HANDOFF_DB     := $(HANDOFF_FROM)/final.odb
HANDOFF_LAYOUT := $(HANDOFF_FROM)/final.def $(HANDOFF_FROM)/final.gds
TIMING_TCL     := scripts/routed_timing.tcl $(SDC)
HANDOFF_TCL    := flow/handoff.tcl $(TIMING_TCL)

# One laypnr session: $(1) log name, $(2) environment, $(3) script
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	env $(2) $(LAYOUT) -exit $(3) > $(HANDOFF_WORK)/$(1).log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1).log; rm -f $@; exit 1; }
endef

HANDOFF_VIEWS := \
    $(HANDOFF_DIR)/tenaya_npu.gds \
    $(HANDOFF_DIR)/tenaya_npu.lef \
    $(HANDOFF_DIR)/tenaya_npu.v \
    $(HANDOFF_DIR)/tenaya_npu_ss.lib \
    $(HANDOFF_DIR)/tenaya_npu_ff.lib \
    $(HANDOFF_DIR)/tenaya_npu_ss.spef \
    $(HANDOFF_DIR)/tenaya_npu_ff.spef \
    $(HANDOFF_DIR)/tenaya_npu_func.sdc \
    $(HANDOFF_DIR)/tenaya_npu_shift.sdc \
    $(HANDOFF_DIR)/tenaya_npu_port_report.txt \
    $(HANDOFF_DIR)/tenaya_npu_boundary.txt \
    $(HANDOFF_DIR)/tenaya_npu_m9_straps.txt \
    $(HANDOFF_DIR)/tenaya_npu_pins.txt

.PHONY: handoff

# At most two laypnr sessions should run at once: make -j 2 handoff.
handoff: $(HANDOFF_DIR)/README.txt

# =============================================================================
# Layout and abstract
# =============================================================================

# The GDS is the flow's own. Its cells are checked against the final DEF,
# since the GDS is merged from the DEF in a step of its own and may lag it.
$(HANDOFF_DIR)/tenaya_npu.gds: $(HANDOFF_LAYOUT) scripts/gds_cells.py
	@mkdir -p $(HANDOFF_WORK)
	$(KLAYOUT_PY) scripts/gds_cells.py $(HANDOFF_FROM)/final.gds $(HANDOFF_FROM)/final.def \
	    > $(HANDOFF_WORK)/gds_cells.txt || { cat $(HANDOFF_WORK)/gds_cells.txt; exit 1; }
	cp $(HANDOFF_FROM)/final.gds $@

# =============================================================================
# Timing views, parasitics, abstract and netlist: one session a corner
# =============================================================================

$(HANDOFF_DIR)/tenaya_npu_ss.lib $(HANDOFF_DIR)/tenaya_npu_ss.spef \
$(HANDOFF_DIR)/tenaya_npu.lef $(HANDOFF_DIR)/tenaya_npu.v &: $(HANDOFF_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,slow,HANDOFF_CORNER=slow HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR),flow/handoff.tcl)

$(HANDOFF_DIR)/tenaya_npu_ff.lib $(HANDOFF_DIR)/tenaya_npu_ff.spef &: $(HANDOFF_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,fast,HANDOFF_CORNER=fast HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR),flow/handoff.tcl)

# =============================================================================
# Constraints: one session a mode
# =============================================================================

$(HANDOFF_DIR)/tenaya_npu_%.sdc: $(HANDOFF_LAYOUT) $(HANDOFF_TCL)
	$(call handoff_session,$*,HANDOFF_MODE=$* HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR),flow/handoff.tcl)

# =============================================================================
# Port report: register-file ports and overflow
# =============================================================================

# Setup at SS and hold at FF, one session each
$(HANDOFF_WORK)/port_paths_%.rpt: $(HANDOFF_LAYOUT) scripts/port_paths.tcl $(TIMING_TCL)
	$(call handoff_session,port_paths_$*,PORT_PATHS_DB=$(HANDOFF_DB) PORT_PATHS_CORNER=$* PORT_PATHS_FILE=$@,scripts/port_paths.tcl)

# The congestion of the last full global route, kept in the database.
# HANDOFF_CONGESTION_DB names another database that holds it, for a layout
# built from a DEF, which keeps no markers (release 1.3's spare stages).
HANDOFF_CONGESTION_DB ?= $(HANDOFF_DB)

$(HANDOFF_WORK)/congestion.rpt: $(HANDOFF_LAYOUT) scripts/congestion_markers.tcl
	$(call handoff_session,congestion,CONGESTION_DB=$(HANDOFF_CONGESTION_DB) CONGESTION_FILE=$@,scripts/congestion_markers.tcl)

$(HANDOFF_DIR)/tenaya_npu_port_report.txt: $(HANDOFF_WORK)/port_paths_SS.rpt $(HANDOFF_WORK)/port_paths_FF.rpt \
                                           $(HANDOFF_WORK)/congestion.rpt scripts/port_report.py
	$(PYTHON) scripts/port_report.py --setup $(HANDOFF_WORK)/port_paths_SS.rpt \
	    --hold $(HANDOFF_WORK)/port_paths_FF.rpt --def $(HANDOFF_FROM)/final.def \
	    --congestion $(HANDOFF_WORK)/congestion.rpt --congestion-database $(HANDOFF_CONGESTION_DB) \
	    --lanes $(LANES) --out $@ \
	    || { rm -f $@; exit 1; }

# =============================================================================
# Boundary timing and supply straps, for the integration notes
# =============================================================================

$(HANDOFF_WORK)/boundary_%.rpt: $(HANDOFF_LAYOUT) scripts/boundary_paths.tcl $(TIMING_TCL)
	$(call handoff_session,boundary_$*,BOUNDARY_DB=$(HANDOFF_DB) BOUNDARY_CORNER=$* BOUNDARY_FILE=$@,scripts/boundary_paths.tcl)

$(HANDOFF_DIR)/tenaya_npu_boundary.txt: $(HANDOFF_DIR)/tenaya_npu_ss.lib $(HANDOFF_DIR)/tenaya_npu_ff.lib \
                                        $(HANDOFF_WORK)/boundary_SS.rpt $(HANDOFF_WORK)/boundary_FF.rpt \
                                        scripts/boundary_report.py scripts/liberty.py
	$(PYTHON) scripts/boundary_report.py \
	    --lib-ss $(HANDOFF_DIR)/tenaya_npu_ss.lib --lib-ff $(HANDOFF_DIR)/tenaya_npu_ff.lib \
	    --paths-ss $(HANDOFF_WORK)/boundary_SS.rpt --paths-ff $(HANDOFF_WORK)/boundary_FF.rpt --out $@ \
	    || { rm -f $@; exit 1; }

$(HANDOFF_DIR)/tenaya_npu_m9_straps.txt: $(HANDOFF_LAYOUT) scripts/power_straps.tcl
	$(call handoff_session,m9_straps,STRAPS_DB=$(HANDOFF_DB) STRAPS_LAYER=M9 STRAPS_FILE=$@,scripts/power_straps.tcl)

$(HANDOFF_DIR)/tenaya_npu_pins.txt: $(HANDOFF_DIR)/tenaya_npu.lef scripts/pin_sides.py
	$(PYTHON) scripts/pin_sides.py $< > $@ || { cat $@; rm -f $@; exit 1; }

# =============================================================================
# Manifest
# =============================================================================

$(HANDOFF_DIR)/README.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --layout $(HANDOFF_FROM) --out $@
