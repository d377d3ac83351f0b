# =============================================================================
# eco_route.mk : ECO glare_count, stages eco_scan to eco_final
# =============================================================================

# Included after tools/eco.mk, whose ECO_DIR it uses, and tools.mk
# (content_stamp, LAYOUT, PYTHON, FLOW_DIR). The stages read the placed
# ECO database $(ECO_FLOW_DIR)/eco_place.odb and release 1.1's final
# database in $(FLOW_DIR), which they only read: release 1.1's files are
# named in the stamps by content, never as make targets, so that nothing
# here rebuilds release 1.1.
#
#   eco-scan     new scan flops into the chains, 15 clk chains cut again
#   eco-route    incremental global route and detailed route of the changed nets
#   eco-repair   setup and hold repair on extracted wires; timing before and after
#   eco-final    fill, final.v, final.def, final.odb and final.gds
#   eco-changes  the ECO's figures against release 1.1 (build/eco/glare_count/changes.txt)
#   eco-scan-flush  the scan flush of the ECO's final netlist
#   eco-flow-ci  through detailed routing and the final netlist, with the figures
#
# ECO_ROUTE_THREADS (default 8) sets laypnr's threads. Where another
# layout run shares the machine's 15 cores, give each 6:
#   make eco-final ECO_ROUTE_THREADS=6

ECO_FLOW_DIR       ?= $(ECO_DIR)/flow
ECO_ROUTE_THREADS  ?= 8
ECO_FINISH_PY      ?= $(PYTHON_EXE)
ECO_BASE_ODB       := $(FLOW_DIR)/final.odb
ECO_BASE_DEF       := $(FLOW_DIR)/final.def
# The patch's list of the cells it sweeps, each with its reason
# ('cell<TAB>master<TAB>reason'); the figures fail on a removed cell that
# it does not list.
ECO_REMOVED_REASONS ?= $(ECO_DIR)/removed_cells.txt
ECO_CHANGES        ?= $(ECO_DIR)/changes.txt
ECO_SCAN_REWIRED   ?= $(ECO_DIR)/scan_rewired.txt

ECO_ROUTE_TCL := flow/common.tcl flow/corners.tcl flow/eco_glare_count/common.tcl
ECO_ROUTE_ENV = FLOW_DIR=$(ECO_FLOW_DIR) ECO_BASE_DIR=$(FLOW_DIR) \
                 ECO_THREADS=$(ECO_ROUTE_THREADS) PYTHON=$(PYTHON) ECO_SCAN_REWIRED=$(ECO_SCAN_REWIRED)

ECO_BASE_FILES := $(ECO_FLOW_DIR)/eco_scan.chains_1.1.tsv

.PHONY: eco-scan eco-route eco-repair eco-final eco-changes eco-scan-flush eco-flow-ci

eco-scan:   $(ECO_FLOW_DIR)/eco_scan.odb
eco-route:  $(ECO_FLOW_DIR)/eco_route.odb
eco-repair: $(ECO_FLOW_DIR)/eco_repair.odb
eco-final:  $(ECO_FLOW_DIR)/final.gds
eco-changes: $(ECO_CHANGES)
eco-flow-ci: $(ECO_FLOW_DIR)/eco_final.odb $(ECO_CHANGES)

# =============================================================================
# Release 1.1's chains, cells and nets
# =============================================================================

$(ECO_FLOW_DIR)/eco_base.stamp: FORCE
	@test -s $(ECO_BASE_ODB) || { echo "eco: no release 1.1 database $(ECO_BASE_ODB)"; exit 1; }
	$(call content_stamp,$(ECO_ROUTE_TCL) flow/eco_glare_count/base.tcl flow/eco_glare_count/scan_trace.tcl \
	    flow/scan_restitch.tcl $(ECO_BASE_ODB),$(LAYOUT) -exit flow/eco_glare_count/base.tcl)

$(ECO_BASE_FILES): $(ECO_FLOW_DIR)/eco_base.stamp
	mkdir -p $(ECO_FLOW_DIR)
	$(ECO_ROUTE_ENV) $(LAYOUT) -exit flow/eco_glare_count/base.tcl > $(ECO_FLOW_DIR)/eco_base.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/eco_base.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco_base: no chains written"; exit 1; }

# =============================================================================
# Layout stages
# =============================================================================

# $(1) stage, $(2) its script in flow/eco_glare_count, $(3) its other
# inputs, $(4) release 1.1's files that it reads (by content only). A
# stage that fails leaves no database or DEF.
define eco_route_stage
$(ECO_FLOW_DIR)/$(1).stamp: $(3) FORCE
	$$(call content_stamp,$(ECO_ROUTE_TCL) flow/eco_glare_count/$(2).tcl $(3) $(4),$(LAYOUT) -exit flow/eco_glare_count/$(2).tcl)

$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).stamp
	$(ECO_ROUTE_ENV) $(LAYOUT) -exit flow/eco_glare_count/$(2).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/$(1).log; rm -f $$@ $(ECO_FLOW_DIR)/$(1).def; exit 1; }
	@test -s $$@ || { echo "$(1): no database written"; exit 1; }
	@grep -E "^$(1): [0-9]+ s wall" $(ECO_FLOW_DIR)/$(1).log
endef

$(eval $(call eco_route_stage,eco_scan,scan,$(ECO_FLOW_DIR)/eco_place.odb $(ECO_BASE_FILES) \
    flow/scan_restitch.tcl flow/eco_glare_count/scan_trace.tcl flow/eco_glare_count/scan_check.tcl))
$(eval $(call eco_route_stage,eco_route,route,$(ECO_FLOW_DIR)/eco_scan.odb $(ECO_BASE_FILES) \
    scripts/eco_changes.py,$(ECO_BASE_DEF)))
$(eval $(call eco_route_stage,eco_final,final,$(ECO_FLOW_DIR)/eco_repair.odb $(ECO_BASE_FILES)))

# The repair stage, and the timing of both modes at SS and FF before it
# (eco_route) and after it, one laypnr session a corner and mode
ECO_TIMING_RUNS := SS_func SS_shift FF_func FF_shift

$(ECO_FLOW_DIR)/eco_repair.stamp: $(ECO_FLOW_DIR)/eco_route.odb $(ECO_BASE_FILES) $(SDC) FORCE
	$(call content_stamp,$(ECO_ROUTE_TCL) flow/eco_glare_count/repair.tcl flow/eco_glare_count/timing.tcl \
	    scripts/routed_timing.tcl $(ECO_FLOW_DIR)/eco_route.odb $(ECO_BASE_FILES) $(SDC),$(LAYOUT) -exit flow/eco_glare_count/repair.tcl)

$(ECO_FLOW_DIR)/eco_repair.odb: $(ECO_FLOW_DIR)/eco_repair.stamp
	$(ECO_ROUTE_ENV) $(LAYOUT) -exit flow/eco_glare_count/repair.tcl > $(ECO_FLOW_DIR)/eco_repair.log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/eco_repair.log; rm -f $@ $(ECO_FLOW_DIR)/eco_repair.def; exit 1; }
	@test -s $@ || { echo "eco_repair: no database written"; exit 1; }
	@grep -E "^eco_repair: [0-9]+ s wall" $(ECO_FLOW_DIR)/eco_repair.log
	for stage in eco_route eco_repair; do \
	    for run in $(ECO_TIMING_RUNS); do \
	        ECO_TIMING_DB=$(ECO_FLOW_DIR)/$$stage.odb ECO_TIMING_CORNER=$${run%_*} ECO_TIMING_MODE=$${run#*_} \
	        ECO_TIMING_FILE=$(ECO_FLOW_DIR)/reports/$${stage}_timing_$$run.txt ECO_THREADS=$(ECO_ROUTE_THREADS) \
	            $(LAYOUT) -exit flow/eco_glare_count/timing.tcl > $(ECO_FLOW_DIR)/reports/$${stage}_timing_$$run.log 2>&1 \
	            || { tail -20 $(ECO_FLOW_DIR)/reports/$${stage}_timing_$$run.log; rm -f $@ $(ECO_FLOW_DIR)/eco_repair.def; exit 1; }; \
	    done; \
	done
	{ echo "# generated by tools/eco_route.mk: flow/eco_glare_count/timing.tcl, one corner and mode a session,"; \
	  echo "# scan controls held as sign-off holds them; before repair (eco_route) and after (eco_repair)"; \
	  cat $(foreach s,eco_route eco_repair,$(foreach r,$(ECO_TIMING_RUNS),$(ECO_FLOW_DIR)/reports/$(s)_timing_$(r).txt)); \
	} > $(ECO_FLOW_DIR)/eco_repair.timing.txt
	cat $(ECO_FLOW_DIR)/eco_repair.timing.txt

# =============================================================================
# GDS
# =============================================================================

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/eco_final.odb
	@test -s $@ || { echo "final.def: not written by eco_final"; exit 1; }

$(ECO_FLOW_DIR)/final.v: $(ECO_FLOW_DIR)/eco_final.odb
	@test -s $@ || { echo "final.v: not written by eco_final"; exit 1; }

$(ECO_FLOW_DIR)/final_gds.stamp: $(ECO_FLOW_DIR)/final.def FORCE
	$(call content_stamp,flow/finish.py $(ECO_FLOW_DIR)/final.def,$(ECO_FINISH_PY) flow/finish.py)

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final_gds.stamp
	$(ECO_FINISH_PY) flow/finish.py $(ECO_FLOW_DIR)/final.def $@ > $(ECO_FLOW_DIR)/finish.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/finish.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "finish: no GDS written"; exit 1; }

# =============================================================================
# Figures and scan flush
# =============================================================================

$(ECO_CHANGES): $(ECO_FLOW_DIR)/final.def scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py figures $(ECO_BASE_DEF) $(ECO_FLOW_DIR)/final.def -o $@.tmp \
	    --removed-reasons $(ECO_REMOVED_REASONS) || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# tests/scan_flush/run.sh works from the folder two above its own and
# writes into build/scan_flush there. It runs here from a tree of links
# in the ECO's folder (tests and tb linked, build a folder of its own), so
# that its files land in $(ECO_FLUSH_TREE)/build/scan_flush and release
# 1.1's build/scan_flush stays as it is. It finds each chain's length
# from the shifted pattern, so the new lengths need no expectation of
# their own.
ECO_FLUSH_TREE ?= $(ECO_DIR)/scan_flush

eco-scan-flush: $(ECO_FLOW_DIR)/final.v
	rm -rf $(ECO_FLUSH_TREE)
	mkdir -p $(ECO_FLUSH_TREE)/build
	ln -s $(CURDIR)/tests $(ECO_FLUSH_TREE)/tests
	ln -s $(CURDIR)/tb $(ECO_FLUSH_TREE)/tb
	$(ECO_FLUSH_TREE)/tests/scan_flush/run.sh $(CURDIR)/$(ECO_FLOW_DIR)/final.v

# The register-file port report of the ECO's final layout, as make
# target-reports writes release 1.1's (setup at SS, hold at FF, overflow
# over u_orf and the lanes). Its overflow comes from the database's
# markers of the last full global route, which the ECO's incremental
# routes leave as release 1.1 had them.
ECO_HANDOFF_DIR ?= $(ECO_DIR)/handoff

.PHONY: eco-port-report

eco-port-report: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) $(ECO_HANDOFF_DIR)/tenaya_npu_port_report.txt HANDOFF_FROM=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    ECO_FLOW_DIR=$(ECO_FLOW_DIR)
	cat $(ECO_HANDOFF_DIR)/tenaya_npu_port_report.txt
