# =============================================================================
# eco_checks.mk : the project's own checks of the ECO glare_count (release 1.2)
# =============================================================================

# Included after tools/eco.mk and tools/eco_route.mk (ECO_DIR, ECO_FLOW_DIR,
# ECO_SYNTH, ECO_DESIGN_JSON, ECO_HANDOFF_DIR). Each check runs on the
# patched copy or on the ECO's final layout, in the ECO's own build folder.

ECO_EQUIV_DIR   := $(ECO_DIR)/equivalence
ECO_REPORTS_DIR := $(ECO_DIR)/final_reports

.PHONY: eco-equivalence eco-reset-check eco-target-reports eco-layout-signoff \
        eco-handoff eco-checks

# The ECO's final netlist against the patched RTL, in the two steps of
# tools/equivalence.sh: patched RTL against the ECO's synthesis, then that
# synthesis against the final netlist.
eco-equivalence: $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH)
	EQUIV_DESIGN=$(ECO_DESIGN_JSON) EQUIV_STEP2_GATES=as_enables tools/equivalence.sh $(ECO_FLOW_DIR)/final.v $(ECO_SYNTH) $(ECO_EQUIV_DIR)

# No control output unknown after reset: the patched RTL and the ECO's
# final netlist, each from X in four-state simulation
eco-reset-check: $(ECO_DESIGN_JSON) $(ECO_FLOW_DIR)/final.v
	RESET_X_BUILD=$(ECO_DIR)/reset_x_rtl tests/reset_x/run.sh $(ECO_DESIGN_JSON)
	RESET_X_BUILD=$(ECO_DIR)/reset_x_netlist tests/reset_x/run.sh $(ECO_FLOW_DIR)/final.v

# Cell count, utilization against release 1.1's floorplan, Vt mix,
# port-register skew and the register-file port report of the ECO layout
eco-target-reports: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) final-reports REPORTS_FROM=$(ECO_FLOW_DIR) REPORTS_FLOORPLAN=$(FLOW_DIR)/floorplan.def \
	    REPORTS_DIR=$(ECO_REPORTS_DIR)
	$(MAKE) eco-port-report

# Sign-off's layout checks of the ECO configuration, for CI: legal
# placement and macros, grid, routing, slack, crossings and the frozen
# start. An item that fails passes CI only when signoff/pending lists it.
eco-layout-signoff: $(ECO_FLOW_DIR)/eco_final.odb
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 \
	    --only placement,macros,grid,routing,slack,crossings,frozen \
	    --out $(SIGNOFF_OUT)/eco_layout

# Release 1.2's hand-off views, from the ECO's final layout
eco-handoff: $(ECO_FLOW_DIR)/final.gds
	$(MAKE) handoff HANDOFF_FROM=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR)

# Every own check of the ECO after sign-off
eco-checks: eco-test eco-frozen-check eco-scan-flush eco-reset-check eco-equivalence eco-target-reports \
            eco-drc-windows

# Release 1.2's DRC coverage: the windows that the default draw and seeds
# 2 to 19 ran on, from the lists that scripts/drc_windows.py --save wrote
# after each draw (runs/drc_windows_1.2/), against the 407 windows that
# release 1.0's 19 draws reached. The grid is DRC_GRID of tools/spares.mk.
ECO_DRC_LISTS   := $(sort $(wildcard runs/drc_windows_1.2/*.txt))
ECO_DRC_WINDOWS := 407

.PHONY: eco-drc-windows

eco-drc-windows:
	$(PYTHON) scripts/drc_windows.py --min-windows $(ECO_DRC_WINDOWS) $(DRC_GRID) $(ECO_DRC_LISTS)

# Picture of the ECO's final layout with the added cells marked, beside
# doc/layout_placement.png
.PHONY: eco-picture

eco-picture: doc/layout_eco_glare_count.png

doc/layout_eco_glare_count.png: $(ECO_FLOW_DIR)/final.def $(ECO_CHANGES) scripts/eco_picture.tcl scripts/picture_views.tcl
	rm -f $@
	PICTURE_DEF=$(ECO_FLOW_DIR)/final.def PICTURE_PNG=$@ PICTURE_CELLS=$(ECO_CHANGES) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -gui -no_init scripts/eco_picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s $@ || { echo "ECO picture: no image written"; exit 1; }

# The [frozen] except list of the ECO's configuration names exactly the
# cells that the patch stage swept and the clock sinks that it added
.PHONY: eco-frozen-check

eco-frozen-check: $(ECO_FLOW_DIR)/eco_patch.odb
	$(PYTHON) scripts/eco_frozen_except.py $(ECO_DIR)/removed_cells.txt $(ECO_DIR)/clock_sinks.txt \
	    $(ECO_SIGNOFF_CONFIG)
