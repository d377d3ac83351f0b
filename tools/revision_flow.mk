# =============================================================================
# revision_flow.mk : release 1.3.1, a metal-only revision of release 1.3
# =============================================================================

# Included after tools/spares.mk (SPARES_FLOW_DIR). Release 1.3's final
# layout is only read. A revision is a change list on release 1.3's
# spares; REV_CHANGE_LIST and REV_FLOW_DIR may name another list and
# folder (the faulty list of the fault runs uses them).

REV_DIR         ?= build/eco/revision
REV_CHANGE_LIST ?= eco/revision/change_list.txt
REV_FLOW_DIR    ?= $(REV_DIR)/flow
REV_THREADS     ?= 8
REV_SIGNOFF_CONFIG := signoff/tenaya_npu_revision.toml
REV_BASE_DIR    := $(SPARES_FLOW_DIR)
REV_CHANGES     := $(REV_FLOW_DIR)/reports/changes.txt

REV_TECH_LEF    := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
REV_COMMON      := flow/eco_metal/common.tcl
REV_ENV          = METAL_FLOW_DIR=$(REV_FLOW_DIR) METAL_BASE_DIR=$(REV_BASE_DIR) \
                   METAL_CHANGE_LIST=$(REV_CHANGE_LIST) METAL_THREADS=$(REV_THREADS)

.PHONY: revision-apply revision-route revision-final revision-changes revision-flow-ci

revision-apply:   $(REV_FLOW_DIR)/metal_apply.odb
revision-route:   $(REV_FLOW_DIR)/metal_route.odb
revision-final:   $(REV_FLOW_DIR)/final.gds
revision-changes: $(REV_CHANGES)
revision-flow-ci: $(REV_FLOW_DIR)/final.v $(REV_CHANGES)

# $(1) stage log, $(2) script: laypnr on one stage script. A failed stage
# removes its database.
define rev_layout
	env $(REV_ENV) $(LAYOUT) -exit $(2) > $(REV_FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(REV_FLOW_DIR)/$(1).log; rm -f $@; exit 1; }
	@grep -E "^$(1): [0-9]+ s wall" $(REV_FLOW_DIR)/$(1).log
endef

# =============================================================================
# metal_apply: the change list on release 1.3's final database
# =============================================================================

$(REV_FLOW_DIR)/metal_apply.stamp: FORCE
	@test -s $(REV_BASE_DIR)/final.def || { echo "revision: no release 1.3 layout $(REV_BASE_DIR)/final.def"; exit 1; }
	$(call content_stamp,$(REV_COMMON) flow/eco_metal/apply.tcl $(REV_CHANGE_LIST) $(REV_BASE_DIR)/final.def,$(REV_THREADS))

$(REV_FLOW_DIR)/metal_apply.odb: $(REV_FLOW_DIR)/metal_apply.stamp
	mkdir -p $(REV_FLOW_DIR)/reports
	rm -f $@
	$(call rev_layout,metal_apply,flow/eco_metal/apply.tcl)

# =============================================================================
# metal_route: trim, scratch route of the new branches, splice, check
# =============================================================================

REV_ROUTE_INPUTS := $(REV_COMMON) flow/eco_metal/route.tcl flow/eco_metal/routed.tcl \
                    scripts/def_wiring.py scripts/metal_trim.py scripts/metal_splice.py

$(REV_FLOW_DIR)/metal_route.stamp: $(REV_FLOW_DIR)/metal_apply.odb FORCE
	$(call content_stamp,$(REV_ROUTE_INPUTS) $(REV_FLOW_DIR)/metal_apply.def $(REV_FLOW_DIR)/metal_pins.txt,$(REV_THREADS))

$(REV_FLOW_DIR)/metal_route.odb: $(REV_FLOW_DIR)/metal_route.stamp
	rm -f $@ $(REV_FLOW_DIR)/metal_trimmed.def $(REV_FLOW_DIR)/metal_scratch.def $(REV_FLOW_DIR)/metal_spliced.def
	$(PYTHON) scripts/metal_trim.py $(REV_FLOW_DIR)/metal_apply.def $(REV_FLOW_DIR)/metal_pins.txt \
	    --lef $(REV_TECH_LEF) -o $(REV_FLOW_DIR)/metal_trimmed.def --report $(REV_FLOW_DIR)/reports/metal_trim.txt
	$(call rev_layout,metal_route_scratch,flow/eco_metal/route.tcl)
	$(PYTHON) scripts/metal_splice.py $(REV_FLOW_DIR)/metal_trimmed.def $(REV_FLOW_DIR)/metal_scratch.def \
	    $(REV_FLOW_DIR)/changed_nets.txt --lef $(REV_TECH_LEF) \
	    -o $(REV_FLOW_DIR)/metal_spliced.def --report $(REV_FLOW_DIR)/reports/metal_splice.txt
	$(call rev_layout,metal_route,flow/eco_metal/routed.tcl)

# =============================================================================
# metal_final: final.v, final.def, final.odb; then the GDS
# =============================================================================

$(REV_FLOW_DIR)/metal_final.stamp: $(REV_FLOW_DIR)/metal_route.odb FORCE
	$(call content_stamp,$(REV_COMMON) flow/eco_metal/final.tcl $(REV_FLOW_DIR)/metal_route.def,)

$(REV_FLOW_DIR)/final.odb: $(REV_FLOW_DIR)/metal_final.stamp
	rm -f $@
	$(call rev_layout,metal_final,flow/eco_metal/final.tcl)

$(REV_FLOW_DIR)/final.def $(REV_FLOW_DIR)/final.v: $(REV_FLOW_DIR)/final.odb
	@test -s $@ || { echo "$@: not written by metal_final"; exit 1; }

$(REV_FLOW_DIR)/final_gds.stamp: $(REV_FLOW_DIR)/final.def FORCE
	$(call content_stamp,flow/finish.py $(REV_FLOW_DIR)/final.def,$(ECO_FINISH_PY) flow/finish.py)

$(REV_FLOW_DIR)/final.gds: $(REV_FLOW_DIR)/final_gds.stamp
	$(ECO_FINISH_PY) flow/finish.py $(REV_FLOW_DIR)/final.def $@ > $(REV_FLOW_DIR)/finish.log 2>&1 \
	    || { tail -20 $(REV_FLOW_DIR)/finish.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "finish: no GDS written"; exit 1; }

# =============================================================================
# Change report against release 1.3
# =============================================================================

$(REV_CHANGES): $(REV_FLOW_DIR)/final.def $(REV_CHANGE_LIST) scripts/metal_changes.py scripts/def_wiring.py
	rm -f $@
	$(PYTHON) scripts/metal_changes.py $(REV_BASE_DIR)/final.def $(REV_FLOW_DIR)/final.def \
	    --change-list $(REV_CHANGE_LIST) --lef $(REV_TECH_LEF) -o $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# =============================================================================
# Timing at every sink of every changed net, before and after
# =============================================================================

# Eight sessions: release 1.3 and the revision, at SS and FF, in func and
# shift, one corner and one mode a session.
REV_SINK_DIR    := $(REV_FLOW_DIR)/sinks
REV_SINK_REPORT := $(REV_FLOW_DIR)/reports/sink_timing.txt
REV_SINK_RUNS   := $(foreach layout,base revision,$(foreach corner,SS FF,$(foreach mode,func shift,$(layout)_$(corner)_$(mode))))

.PHONY: revision-sink-timing

revision-sink-timing: $(REV_SINK_REPORT)

rev_sink_db = $(if $(filter base,$(word 1,$(subst _, ,$(1)))),$(REV_BASE_DIR)/final.odb,$(REV_FLOW_DIR)/final.odb)

$(REV_SINK_DIR)/%.tsv: $(REV_FLOW_DIR)/final.odb $(REV_FLOW_DIR)/changed_nets.txt scripts/metal_sink_timing.tcl \
                       scripts/routed_timing.tcl $(SDC)
	@mkdir -p $(REV_SINK_DIR)
	rm -f $@
	env SINK_DB=$(call rev_sink_db,$*) SINK_CORNER=$(word 2,$(subst _, ,$*)) SINK_MODE=$(word 3,$(subst _, ,$*)) \
	    SINK_NETS=$(REV_FLOW_DIR)/changed_nets.txt SINK_OUT=$@ \
	    $(LAYOUT) -exit scripts/metal_sink_timing.tcl > $(REV_SINK_DIR)/$*.log 2>&1 \
	    || { tail -20 $(REV_SINK_DIR)/$*.log; rm -f $@; exit 1; }

$(REV_SINK_REPORT): $(foreach run,$(REV_SINK_RUNS),$(REV_SINK_DIR)/$(run).tsv) scripts/metal_sink_report.py
	rm -f $@
	$(PYTHON) scripts/metal_sink_report.py $(REV_SINK_DIR) -o $@.tmp || { mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@

# =============================================================================
# Pictures: the die with the used spares, and the change's neighbourhood
# =============================================================================

.PHONY: revision-picture

revision-picture: doc/layout.png

doc/layout.png doc/layout_revision_detail.png &: $(REV_FLOW_DIR)/final.def $(REV_FLOW_DIR)/moves.txt \
                                                          scripts/revision_picture.tcl scripts/picture_views.tcl
	rm -f doc/layout.png doc/layout_revision_detail.png
	PICTURE_DEF=$(REV_FLOW_DIR)/final.def PICTURE_MOVES=$(REV_FLOW_DIR)/moves.txt \
	    PICTURE_PNG=doc/layout.png PICTURE_DETAIL=doc/layout_revision_detail.png QT_QPA_PLATFORM=offscreen \
	    timeout 900 $(PICTURE) -gui -no_init scripts/revision_picture.tcl > $(REV_FLOW_DIR)/picture.log 2>&1
	@test -s doc/layout.png && test -s doc/layout_revision_detail.png \
	    || { echo "revision picture: no image written"; exit 1; }

# =============================================================================
# DRC windows that hold a changed wire
# =============================================================================

REV_WINDOWS := $(REV_FLOW_DIR)/reports/drc_windows.txt

.PHONY: revision-windows

revision-windows: $(REV_WINDOWS)

$(REV_WINDOWS): $(REV_FLOW_DIR)/final.def $(REV_FLOW_DIR)/changed_nets.txt scripts/metal_windows.py scripts/def_wiring.py
	$(PYTHON) scripts/metal_windows.py $(REV_BASE_DIR)/final.def $(REV_FLOW_DIR)/final.def \
	    $(REV_FLOW_DIR)/changed_nets.txt --lef $(REV_TECH_LEF) $(DRC_GRID) -o $@.tmp || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
