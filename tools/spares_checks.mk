# =============================================================================
# spares_checks.mk : the project's own checks of release 1.3 (spare cells)
# =============================================================================

# Included after tools/eco.mk, whose ECO_DESIGN_JSON and ECO_SYNTH it reads.
# Release 1.3 adds spare groups to release 1.2's routed layout and changes
# no RTL, so its netlist is compared with release 1.2's patched RTL and
# the ECO's synthesis. Each check writes into release 1.3's build folder.
#
#   spares-equivalence   tools/equivalence.sh with step 2 on a copy of the
#                        final netlist without its spare cells
#   spares-scan-flush    the scan flush of the final netlist
#   spares-reset-check   the four-state reset check of the final netlist
#
# Release 1.2's synthesis and patched RTL are inputs only: none of these
# targets names them as prerequisites, so that no check of release 1.3
# rebuilds them in release 1.2's build folder. tools/equivalence.sh
# fails when they are missing.

SPARES_DIR        ?= build/eco/spares
SPARES_FLOW_DIR   ?= build/eco/spares/flow
SPARES_EQUIV_DIR  ?= $(SPARES_DIR)/equivalence
SPARES_FLUSH_TREE ?= $(SPARES_DIR)/scan_flush

.PHONY: spares-equivalence spares-scan-flush spares-reset-check

# Step 1: release 1.2's patched RTL against the ECO's synthesis. Step 2:
# that synthesis against release 1.3's final netlist without the spare
# instances (spare_g*) and their tie nets (tools/strip_spares.py). The
# spare flip-flops have no partner in the synthesis, and step 2 pairs
# registers one to one. It runs once the spare report has shown every
# spare output open (spares-outputs-open, tools/spares.mk). A spare wired
# into live logic leaves its net undriven in the copy, and eqcheck
# refuses the copy (exit 3).
spares-equivalence: $(SPARES_FLOW_DIR)/final.v spares-outputs-open
	EQUIV_DESIGN=$(ECO_DESIGN_JSON) EQUIV_STEP2_GATES=as_enables EQUIV_STEP2_SPARES=strip \
	    tools/equivalence.sh $(SPARES_FLOW_DIR)/final.v $(ECO_SYNTH) $(SPARES_EQUIV_DIR)

# tests/scan_flush/run.sh runs from a tree of links in release 1.3's
# folder, as eco-scan-flush runs it for release 1.2 (tools/eco_route.mk),
# so that its files land in $(SPARES_FLUSH_TREE)/build/scan_flush. The
# spare flip-flops are on no chain; the flush finds each chain's length
# from the shifted pattern.
spares-scan-flush: $(SPARES_FLOW_DIR)/final.v
	rm -rf $(SPARES_FLUSH_TREE)
	mkdir -p $(SPARES_FLUSH_TREE)/build
	ln -s $(CURDIR)/tests $(SPARES_FLUSH_TREE)/tests
	ln -s $(CURDIR)/tb $(SPARES_FLUSH_TREE)/tb
	$(SPARES_FLUSH_TREE)/tests/scan_flush/run.sh $(abspath $(SPARES_FLOW_DIR)/final.v)

# The final netlist from X in four-state simulation. The patched RTL is
# release 1.2's, which eco-reset-check runs; only the netlist is new.
spares-reset-check: $(SPARES_FLOW_DIR)/final.v
	RESET_X_BUILD=$(SPARES_DIR)/reset_x_netlist tests/reset_x/run.sh $(SPARES_FLOW_DIR)/final.v

# =============================================================================
# Target reports, layout checks, hand-off and picture
# =============================================================================

SPARES_REPORTS_DIR ?= $(SPARES_DIR)/final_reports
SPARES_HANDOFF_DIR ?= $(SPARES_DIR)/handoff

.PHONY: spares-target-reports spares-port-report spares-layout-signoff spares-handoff \
        spares-picture spares-checks spares-ci

# Cell count, utilization against release 1.1's floorplan, Vt mix,
# port-register skew, and the register-file port report of release 1.3
spares-target-reports: $(SPARES_FLOW_DIR)/final.gds
	$(MAKE) final-reports REPORTS_FROM=$(SPARES_FLOW_DIR) REPORTS_FLOORPLAN=$(FLOW_DIR)/floorplan.def \
	    REPORTS_DIR=$(SPARES_REPORTS_DIR)
	$(MAKE) spares-port-report

# Its overflow comes from the markers of the last full global route,
# which release 1.3's database, read from a DEF, does not keep: they are
# read from release 1.2's final database, which holds release 1.1's. The
# spare stages add only the tie nets, whose own global route must show no
# congested edge (flow/eco_spares/route.tcl).
spares-port-report: $(SPARES_FLOW_DIR)/final.gds
	$(MAKE) $(SPARES_HANDOFF_DIR)/tenaya_npu_port_report.txt HANDOFF_FROM=$(SPARES_FLOW_DIR) \
	    HANDOFF_DIR=$(SPARES_HANDOFF_DIR) HANDOFF_CONGESTION_DB=$(ECO_FLOW_DIR)/final.odb
	cat $(SPARES_HANDOFF_DIR)/tenaya_npu_port_report.txt

# Sign-off's layout checks of release 1.3's configuration, for CI: legal
# placement and macros, grid, routing, slack, crossings and the frozen
# start. An item that fails passes CI only when signoff/pending lists it.
spares-layout-signoff: $(SPARES_FLOW_DIR)/spares_final.odb
	signoff run $(SPARES_CONFIG) -j 4 \
	    --only placement,macros,grid,routing,slack,crossings,frozen \
	    --out $(SIGNOFF_OUT)/spares_layout

# Release 1.3's hand-off views, from its final layout, with the spare table
spares-handoff: $(SPARES_FLOW_DIR)/final.gds $(SPARES_CSV)
	$(MAKE) handoff HANDOFF_FROM=$(SPARES_FLOW_DIR) HANDOFF_DIR=$(SPARES_HANDOFF_DIR) \
	    HANDOFF_CONGESTION_DB=$(ECO_FLOW_DIR)/final.odb
	cp $(SPARES_CSV) $(SPARES_HANDOFF_DIR)/spares.csv
	$(PYTHON) scripts/handoff_manifest.py $(SPARES_HANDOFF_DIR) --layout $(SPARES_FLOW_DIR) --with spares.csv \
	    --out $(SPARES_HANDOFF_DIR)/README.txt

# Picture of release 1.3's final layout with the spares marked
spares-picture: doc/layout_spares.png

doc/layout_spares.png: $(SPARES_FLOW_DIR)/final.def $(SPARES_CHANGES) scripts/eco_picture.tcl scripts/picture_views.tcl
	rm -f $@
	PICTURE_DEF=$(SPARES_FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_CELLS=$(SPARES_CHANGES) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -gui -no_init scripts/eco_picture.tcl > $(SPARES_DIR)/picture.log 2>&1
	@test -s $@ || { echo "spares picture: no image written"; exit 1; }

# Every own check of release 1.3 after sign-off; each runs, and the
# target fails if any does
spares-checks:
	$(MAKE) -k spares-report-check $(SPARES_CHANGES) spares-frozen-check spares-equivalence \
	    spares-scan-flush spares-reset-check spares-chain-check spares-target-reports

# For CI: the spare stages, the report (its distance miss as listed), the
# figures, the except list, the equivalence, the scan flush and the reset
# check of the final netlist
spares-ci: spares-flow-ci spares-chain-check spares-equivalence spares-scan-flush spares-reset-check

# The chain check of the floorplan on release 1.3's routed DEF before fill
# (spare flops are no chain members), and the restitch by clock on a copy
# of its final database, which must complete with every spare flop left
# on its tie net (flow/eco_spares/restitch_check.tcl)
.PHONY: spares-chain-check

spares-chain-check: $(SPARES_FLOW_DIR)/final.def
	$(PYTHON) scripts/floorplan_check.py $(SPARES_FLOW_DIR)/spares_route.def
	FLOW_DIR=$(SPARES_FLOW_DIR) $(LAYOUT) -exit flow/eco_spares/restitch_check.tcl \
	    > $(SPARES_DIR)/restitch_check.log 2>&1 || { tail -20 $(SPARES_DIR)/restitch_check.log; exit 1; }
	grep -E "^Chain|^restitch_check" $(SPARES_DIR)/restitch_check.log
