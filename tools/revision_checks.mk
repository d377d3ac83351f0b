# =============================================================================
# revision_checks.mk : own checks of release 1.3.1, a metal-only revision
# =============================================================================

# Included after tools/tools.mk (PYTHON, CELL_LEFS, SRAM_LEFS) and
# tools/handoff.mk (KLAYOUT_PY). Release 1.3's files are read, never
# named as make targets, so that no check here rebuilds release 1.3.

REV_DIR           ?= build/eco/revision
REV_FLOW_DIR      ?= $(REV_DIR)/flow
REV_CHANGE_LIST   ?= eco/revision/change_list.txt
REV_RELEASE       ?= 1.3.1

REV_SPARES_DEF    ?= $(REV_FLOW_DIR)/final.def
REV_SPARES_DIR    ?= $(REV_DIR)/spares
REV_SPARES_REPORT := $(REV_SPARES_DIR)/spares.txt
REV_SPARES_CSV    := $(REV_SPARES_DIR)/spares.csv
REV_SPARES_STATUS := $(REV_SPARES_DIR)/spares.status
REV_SPARES_MISS   ?= targets:spare_stock_$(REV_RELEASE)

REV_MASK_BASE     ?= build/eco/spares/flow/final.gds
REV_MASK_GDS      ?= $(REV_FLOW_DIR)/final.gds
REV_MASK_DIR      ?= $(REV_DIR)/mask_list
REV_MASK_LIST     := $(REV_MASK_DIR)/mask_list.txt
REV_MASK_CSV      := $(REV_MASK_DIR)/mask_list.csv

REV_EQUIV_DIR     ?= $(REV_DIR)/equivalence

.PHONY: revision-spares-report revision-spares-outputs revision-mask-list revision-equivalence

# =============================================================================
# Spare report
# =============================================================================

# Release 1.3's spare report on the revision's layout, with the spares
# that the change list uses marked in spares.csv (column release), their
# pins held to the list, the bounds judged on the stock left, and the
# stock counted by type and unit. Written whatever the verdict, with the
# verdict kept beside it, so that each target judges the part it needs.
$(REV_SPARES_REPORT) $(REV_SPARES_CSV) &: $(REV_SPARES_DEF) $(REV_CHANGE_LIST) scripts/spares.py \
                                          scripts/change_list.py
	mkdir -p $(REV_SPARES_DIR)
	rm -f $(REV_SPARES_STATUS)
	status=0; \
	$(PYTHON) scripts/spares.py --def $(REV_SPARES_DEF) $(foreach lef,$(CELL_LEFS) $(SRAM_LEFS),--lef $(lef)) \
	    --used $(REV_CHANGE_LIST):$(REV_RELEASE) --csv $(REV_SPARES_CSV).tmp --report $(REV_SPARES_REPORT).tmp \
	    > $(REV_SPARES_DIR)/spares.log 2>&1 || status=$$?; \
	test -s $(REV_SPARES_REPORT).tmp && test -s $(REV_SPARES_CSV).tmp || { cat $(REV_SPARES_DIR)/spares.log; exit 1; }; \
	echo $$status > $(REV_SPARES_STATUS)
	mv $(REV_SPARES_CSV).tmp $(REV_SPARES_CSV)
	mv $(REV_SPARES_REPORT).tmp $(REV_SPARES_REPORT)

# What equivalence needs first: every unused spare tied and open, every
# used one wired as the change list says
revision-spares-outputs: $(REV_SPARES_REPORT)
	for check in read groups ties outputs used; do \
	    grep -Eq "^  $$check +PASS$$" $(REV_SPARES_REPORT) || { echo "revision spare report: $$check does not pass"; exit 1; }; \
	done
	@echo "revision spare report: read, groups, ties, outputs and used pass"

# Every check passes, or only the bounds on the stock left fail and
# signoff/pending lists that miss
revision-spares-report: revision-spares-outputs
	sed -n '/^6. Spares used/,$$p' $(REV_SPARES_REPORT)
	grep -Eq "^  units +PASS$$" $(REV_SPARES_REPORT) || { echo "revision spare report: units fail"; exit 1; }
	if [ "$$(cat $(REV_SPARES_STATUS))" != 0 ]; then \
	    grep -q '^$(REV_SPARES_MISS) ' signoff/pending \
	        || { echo "revision spare report: bounds fail and signoff/pending does not list $(REV_SPARES_MISS)"; exit 1; }; \
	    echo "revision spare report: bounds fail; listed in signoff/pending as $(REV_SPARES_MISS)"; \
	fi

# =============================================================================
# Mask list
# =============================================================================

# Release 1.3's GDS against the revision's, layer by layer. A revision
# may change only M1 to M4 and V1 to V3. Runs every time (about 20 s),
# since release 1.3's GDS is read and not made here. A failing list is
# kept as mask_list.failed.txt, so that no stale list passes.
revision-mask-list: $(REV_MASK_GDS) scripts/mask_list.py
	@test -s $(REV_MASK_BASE) || { echo "revision mask list: no release 1.3 GDS $(REV_MASK_BASE)"; exit 1; }
	mkdir -p $(REV_MASK_DIR)
	rm -f $(REV_MASK_LIST) $(REV_MASK_CSV) $(REV_MASK_DIR)/mask_list.failed.txt
	$(KLAYOUT_PY) scripts/mask_list.py $(REV_MASK_BASE) $(REV_MASK_GDS) --names 1.3 $(REV_RELEASE) --metal-only \
	    --report $(REV_MASK_LIST).tmp --csv $(REV_MASK_CSV) > $(REV_MASK_DIR)/mask_list.log 2>&1 \
	    || { sed -n '/^FAIL\|^mask_list/p' $(REV_MASK_LIST).tmp; mv $(REV_MASK_LIST).tmp $(REV_MASK_DIR)/mask_list.failed.txt; \
	         rm -f $(REV_MASK_CSV); exit 1; }
	mv $(REV_MASK_LIST).tmp $(REV_MASK_LIST)
	sed -n '/^Changed layers/,/^$$/p;/^PASS\|^mask_list\|^Run time/p' $(REV_MASK_LIST)

# =============================================================================
# Equivalence
# =============================================================================

# Step 1: the revision's patched RTL against its synthesis (REV_DESIGN_JSON
# and REV_SYNTH of tools/revision.mk). Step 2: that synthesis against a
# copy of the final netlist that keeps the change list's spares and their
# groups' tie cells and drops every other spare.
revision-equivalence: $(REV_FLOW_DIR)/final.v revision-spares-outputs
	@test -n "$(REV_DESIGN_JSON)" && test -n "$(REV_SYNTH)" \
	    || { echo "revision equivalence: REV_DESIGN_JSON or REV_SYNTH unset (tools/revision.mk)"; exit 1; }
	EQUIV_DESIGN=$(REV_DESIGN_JSON) EQUIV_STEP2_GATES=as_enables EQUIV_STEP2_SPARES=strip_unused \
	    EQUIV_CHANGE_LIST=$(REV_CHANGE_LIST) tools/equivalence.sh $(REV_FLOW_DIR)/final.v $(REV_SYNTH) $(REV_EQUIV_DIR)
