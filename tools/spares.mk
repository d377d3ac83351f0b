# =============================================================================
# spares.mk : release 1.3, spare cells on release 1.2's final layout
# =============================================================================

# Included after tools/tools.mk (content_stamp, LAYOUT, PYTHON), tools/eco.mk
# and tools/eco_route.mk (ECO_DIR, ECO_FLOW_DIR: release 1.2's database,
# which the spare stages only read). Release 1.2's files are named in the
# stamps by content, never as make targets, so that nothing here rebuilds
# release 1.2.
#
#   spares-mix      the group's cell types, from release 1.2's final netlist
#   spares-groups   the groups' points over the standard-cell area
#   spares-route    stages spares_place and spares_route (flow/eco_spares/place_route.sh)
#   spares-final    fill, final.v, final.def, final.odb and final.gds
#   spares-report   the spare report and spares.csv (scripts/spares.py)
#   spares-changes  release 1.3's figures against release 1.2
#   spares-frozen-check  the [frozen] except list against the spare flops
#   spares-flow-ci  through the spliced route and the final netlist, with the
#                   report, the figures and the except list
#
# SPARES_THREADS (default 8) sets laypnr's threads.

SPARES_DIR       ?= build/eco/spares
SPARES_FLOW_DIR  ?= $(SPARES_DIR)/flow
SPARES_THREADS   ?= 8
SPARES_CONFIG    := signoff/tenaya_npu_spares.toml
SPARES_BASE_DEF  := $(ECO_FLOW_DIR)/final.def
SPARES_BASE_ODB  := $(ECO_FLOW_DIR)/final.odb
SPARES_BASE_V    := $(ECO_FLOW_DIR)/final.v
SPARES_MIX       := $(SPARES_DIR)/mix.tsv
SPARES_GROUPS    := $(SPARES_DIR)/groups.tsv
SPARES_REPORT    := $(SPARES_DIR)/spares.txt
SPARES_CSV       := $(SPARES_DIR)/spares.csv
SPARES_CHANGES   := $(SPARES_DIR)/changes.txt

SPARES_TCL := flow/eco_spares/common.tcl flow/eco_spares/place.tcl flow/eco_spares/route.tcl \
              flow/eco_spares/routed.tcl flow/eco_spares/place_route.sh \
              scripts/spare_splice.py scripts/spare_refused.py
SPARES_ENV = FLOW_DIR=$(SPARES_FLOW_DIR) SPARES_BASE_DIR=$(ECO_FLOW_DIR) SPARES_THREADS=$(SPARES_THREADS) \
             SPARES_MIX=$(SPARES_MIX) SPARES_GROUPS=$(SPARES_GROUPS) PYTHON=$(PYTHON) LAYOUT=$(LAYOUT)

.PHONY: spares-mix spares-groups spares-route spares-final spares-report spares-changes \
        spares-frozen-check spares-flow-ci

spares-mix:     $(SPARES_MIX)
spares-groups:  $(SPARES_GROUPS)
spares-route:   $(SPARES_FLOW_DIR)/spares_route.odb
spares-final:   $(SPARES_FLOW_DIR)/final.gds
spares-report:  spares-report-check
spares-changes: $(SPARES_CHANGES)
spares-flow-ci: $(SPARES_FLOW_DIR)/spares_final.odb spares-report-ci $(SPARES_CHANGES) spares-frozen-check

# =============================================================================
# Mix and points
# =============================================================================

$(SPARES_DIR)/mix.stamp: FORCE
	@test -s $(SPARES_BASE_V) || { echo "spares: no release 1.2 netlist $(SPARES_BASE_V)"; exit 1; }
	$(call content_stamp,scripts/spare_mix.py $(SPARES_BASE_V),)

$(SPARES_MIX): $(SPARES_DIR)/mix.stamp
	$(PYTHON) scripts/spare_mix.py $(SPARES_BASE_V) -o $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(SPARES_DIR)/groups.stamp: FORCE
	@test -s $(SPARES_BASE_DEF) || { echo "spares: no release 1.2 layout $(SPARES_BASE_DEF)"; exit 1; }
	$(call content_stamp,scripts/spare_grid.py $(SPARES_BASE_DEF),)

$(SPARES_GROUPS): $(SPARES_DIR)/groups.stamp
	$(PYTHON) scripts/spare_grid.py --def $(SPARES_BASE_DEF) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    -o $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# =============================================================================
# Layout stages
# =============================================================================

$(SPARES_FLOW_DIR)/spares_route.stamp: $(SPARES_MIX) $(SPARES_GROUPS) FORCE
	@test -s $(SPARES_BASE_ODB) || { echo "spares: no release 1.2 database $(SPARES_BASE_ODB)"; exit 1; }
	$(call content_stamp,$(SPARES_TCL) $(SPARES_MIX) $(SPARES_GROUPS) $(SPARES_BASE_ODB),$(SPARES_THREADS))

# A stage that fails leaves no database
$(SPARES_FLOW_DIR)/spares_route.odb: $(SPARES_FLOW_DIR)/spares_route.stamp
	mkdir -p $(SPARES_FLOW_DIR)/reports
	rm -f $@
	$(SPARES_ENV) flow/eco_spares/place_route.sh || { rm -f $@ $(SPARES_FLOW_DIR)/spares_route.def; exit 1; }
	@test -s $@ || { echo "spares_route: no database written"; exit 1; }

$(SPARES_FLOW_DIR)/spares_final.stamp: $(SPARES_FLOW_DIR)/spares_route.odb FORCE
	$(call content_stamp,flow/eco_spares/common.tcl flow/eco_spares/final.tcl $(SPARES_FLOW_DIR)/spares_route.odb,)

$(SPARES_FLOW_DIR)/spares_final.odb: $(SPARES_FLOW_DIR)/spares_final.stamp
	$(SPARES_ENV) $(LAYOUT) -exit flow/eco_spares/final.tcl > $(SPARES_FLOW_DIR)/spares_final.log 2>&1 \
	    || { tail -30 $(SPARES_FLOW_DIR)/spares_final.log; rm -f $@ $(SPARES_FLOW_DIR)/final.def; exit 1; }
	@test -s $@ || { echo "spares_final: no database written"; exit 1; }
	@grep -E "^spares_final: [0-9]+ s wall" $(SPARES_FLOW_DIR)/spares_final.log

$(SPARES_FLOW_DIR)/final.def $(SPARES_FLOW_DIR)/final.v: $(SPARES_FLOW_DIR)/spares_final.odb
	@test -s $@ || { echo "$@: not written by spares_final"; exit 1; }

$(SPARES_FLOW_DIR)/final_gds.stamp: $(SPARES_FLOW_DIR)/final.def FORCE
	$(call content_stamp,flow/finish.py $(SPARES_FLOW_DIR)/final.def,$(ECO_FINISH_PY) flow/finish.py)

$(SPARES_FLOW_DIR)/final.gds: $(SPARES_FLOW_DIR)/final_gds.stamp
	$(ECO_FINISH_PY) flow/finish.py $(SPARES_FLOW_DIR)/final.def $@ > $(SPARES_FLOW_DIR)/finish.log 2>&1 \
	    || { tail -20 $(SPARES_FLOW_DIR)/finish.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "finish: no GDS written"; exit 1; }

# =============================================================================
# Report, figures and except list
# =============================================================================

# The spare report: types and units, ties, open outputs, distance bounds.
# The report and spares.csv are written whatever the verdict, and the
# verdict kept in spares.status (scripts/spares.py's exit status), so that
# each target below judges the part that it needs.
$(SPARES_REPORT) $(SPARES_CSV): $(SPARES_FLOW_DIR)/final.def scripts/spares.py
	status=0; \
	$(PYTHON) scripts/spares.py --def $(SPARES_FLOW_DIR)/final.def $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	    --csv $(SPARES_CSV).tmp --report $(SPARES_REPORT).tmp > $(SPARES_DIR)/spares.log 2>&1 || status=$$?; \
	test -s $(SPARES_REPORT).tmp && test -s $(SPARES_CSV).tmp || { cat $(SPARES_DIR)/spares.log; exit 1; }; \
	echo $$status > $(SPARES_DIR)/spares.status
	mv $(SPARES_CSV).tmp $(SPARES_CSV)
	mv $(SPARES_REPORT).tmp $(SPARES_REPORT)

# Every check of the report must pass
.PHONY: spares-report-check spares-outputs-open spares-report-ci

spares-report-check: $(SPARES_REPORT)
	sed -n '/^Summary/,$$p' $(SPARES_REPORT)
	test "$$(cat $(SPARES_DIR)/spares.status)" = 0

# What equivalence needs first: the report read the layout, found the
# fixed groups, every input tied and every output open
spares-outputs-open: $(SPARES_REPORT)
	for check in read groups ties outputs; do \
	    grep -Eq "^  $$check +PASS$$" $(SPARES_REPORT) || { echo "spare report: $$check does not pass"; exit 1; }; \
	done
	@echo "spare report: read, groups, ties and outputs pass"

# For CI: the report passes, or only its distance bounds fail and
# signoff/pending lists that miss (targets:spare_distance_sdfh)
spares-report-ci: spares-outputs-open
	sed -n '/^Summary/,$$p' $(SPARES_REPORT)
	if [ "$$(cat $(SPARES_DIR)/spares.status)" != 0 ]; then \
	    grep -Eq "^  units +PASS$$" $(SPARES_REPORT) || { echo "spare report: units fail"; exit 1; }; \
	    grep -q '^targets:spare_distance_sdfh ' signoff/pending \
	        || { echo "spare report: distance bounds fail and signoff/pending does not list them"; exit 1; }; \
	    echo "spare report: distance bounds fail; listed in signoff/pending"; \
	fi

# Cells added, removed, resized and moved, and nets whose wiring changed,
# against release 1.2's final DEF. Every added cell must be a spare or a
# tie of one, and no net of release 1.2 may have changed its wiring.
$(SPARES_CHANGES): $(SPARES_FLOW_DIR)/final.def scripts/spares_changes.py scripts/eco_changes.py
	$(PYTHON) scripts/spares_changes.py $(SPARES_BASE_DEF) $(SPARES_FLOW_DIR)/final.def -o $@.tmp \
	    || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# The except list of [frozen] names exactly the spare flip-flops, whose
# clock pins are tied low and count as new clock sinks
spares-frozen-check: $(SPARES_FLOW_DIR)/spares_route.odb
	$(PYTHON) scripts/spares_frozen_except.py $(SPARES_FLOW_DIR)/spare_cells.txt $(SPARES_CONFIG)

# How near a spare flip-flop can come to each cell while release 1.2's
# wires stay: the placement again in a folder of its own, with the same
# barred spots, listing every free flop spot; then the cells that would
# stay beyond their bound with a flop on every spot
# (build/eco/spares/flop_reach.txt). Takes some minutes; not in CI.
.PHONY: spares-flop-reach

spares-flop-reach: $(SPARES_FLOW_DIR)/final.def
	mkdir -p $(SPARES_DIR)/flop_reach
	$(SPARES_ENV) FLOW_DIR=$(SPARES_DIR)/flop_reach SPARES_BARRED=$(SPARES_FLOW_DIR)/spares_barred.txt \
	    SPARES_FLOP_SPOTS=$(SPARES_DIR)/flop_reach/flop_spots.txt \
	    $(LAYOUT) -exit flow/eco_spares/place.tcl > $(SPARES_DIR)/flop_reach/place.log 2>&1 \
	    || { tail -20 $(SPARES_DIR)/flop_reach/place.log; exit 1; }
	cmp <(grep -v '^#' $(SPARES_DIR)/flop_reach/spare_cells.txt) <(grep -v '^#' $(SPARES_FLOW_DIR)/spare_cells.txt) \
	    || { echo "spares-flop-reach: the placement differs from the stage's"; exit 1; }
	cd scripts && $(PYTHON) spare_flop_reach.py --def $(CURDIR)/$(SPARES_FLOW_DIR)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(CURDIR)/$(SPARES_DIR)/flop_reach/flop_spots.txt \
	    | tee $(CURDIR)/$(SPARES_DIR)/flop_reach.txt

# The DRC windows that hold a spare cell or a tie wire, on sign-off's grid
# of 31 x 20 windows over the die (scripts/drc_windows.py)
SPARES_WINDOWS := $(SPARES_DIR)/drc_windows.txt
DRC_GRID       := 304.56 190.35 31 20

.PHONY: spares-windows

spares-windows: $(SPARES_WINDOWS)

$(SPARES_WINDOWS): $(SPARES_CSV) $(SPARES_FLOW_DIR)/final.def scripts/spare_windows.py
	cd scripts && $(PYTHON) spare_windows.py --csv $(CURDIR)/$(SPARES_CSV) --def $(CURDIR)/$(SPARES_FLOW_DIR)/final.def \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) $(DRC_GRID) -o $(CURDIR)/$@
