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

# =============================================================================
# The faulty change list: eqcheck must fail at the read word
# =============================================================================

# eco/revision/faults/bit_behind_capture.txt joins the REVISION bit behind
# read_word's capture. Its layout goes through the same stages in a folder
# of its own; eqcheck's step 2 must then end NOT-EQUIVALENT at
# u_ring.u_node.read_word[0]. Any other end (a proof, a crash, a refused
# copy) fails the target.
REV_FAULT_LIST  := eco/revision/faults/bit_behind_capture.txt
REV_FAULT_DIR   := $(REV_DIR)/fault_flow
REV_FAULT_EQUIV := $(REV_DIR)/fault_equivalence

.PHONY: revision-fault-equivalence

revision-fault-equivalence:
	$(MAKE) revision-flow-ci REV_CHANGE_LIST=$(REV_FAULT_LIST) REV_FLOW_DIR=$(REV_FAULT_DIR)
	@test -n "$(REV_DESIGN_JSON)" && test -n "$(REV_SYNTH)" \
	    || { echo "revision fault: REV_DESIGN_JSON or REV_SYNTH unset (tools/revision.mk)"; exit 1; }
	rm -rf $(REV_FAULT_EQUIV)
	status=0; \
	EQUIV_DESIGN=$(REV_DESIGN_JSON) EQUIV_STEP2_GATES=as_enables EQUIV_STEP2_SPARES=strip_unused \
	    EQUIV_CHANGE_LIST=$(REV_FAULT_LIST) tools/equivalence.sh $(REV_FAULT_DIR)/final.v $(REV_SYNTH) \
	    $(REV_FAULT_EQUIV) > $(REV_DIR)/fault_equivalence.log 2>&1 || status=$$?; \
	test $$status -ne 0 || { echo "revision fault: eqcheck proved the faulty list equal"; exit 1; }
	grep -E "^step 1 .*: PROOF" $(REV_FAULT_EQUIV)/summary.txt \
	    || { echo "revision fault: step 1 did not prove"; cat $(REV_FAULT_EQUIV)/summary.txt; exit 1; }
	grep -E "^step 2 .*NOT-EQUIVALENT.*read_word\[0\]" $(REV_FAULT_EQUIV)/summary.txt \
	    || { echo "revision fault: step 2 did not fail at read_word[0]"; cat $(REV_FAULT_EQUIV)/summary.txt; exit 1; }
	@echo "revision fault: eqcheck refuses the bit joined behind the capture, at read_word[0]"

# =============================================================================
# Scan flush, reset check, target reports, port report, hand-off
# =============================================================================

REV_FLUSH_TREE   := $(REV_DIR)/scan_flush_tree
REV_REPORTS_DIR  := $(REV_DIR)/final_reports
REV_HANDOFF_DIR  := $(REV_DIR)/handoff

.PHONY: revision-scan-flush revision-reset-check revision-target-reports revision-port-report \
        revision-handoff revision-checks revision-ci

# As spares-scan-flush: from a tree of links, so that the files land in
# the revision's folder
revision-scan-flush: $(REV_FLOW_DIR)/final.v
	rm -rf $(REV_FLUSH_TREE)
	mkdir -p $(REV_FLUSH_TREE)/build
	ln -s $(CURDIR)/tests $(REV_FLUSH_TREE)/tests
	ln -s $(CURDIR)/tb $(REV_FLUSH_TREE)/tb
	$(REV_FLUSH_TREE)/tests/scan_flush/run.sh $(abspath $(REV_FLOW_DIR)/final.v)

revision-reset-check: $(REV_FLOW_DIR)/final.v
	RESET_X_BUILD=$(REV_DIR)/reset_x_netlist tests/reset_x/run.sh $(REV_FLOW_DIR)/final.v

# Cell count, utilization against release 1.1's floorplan, Vt mix, power
# breakdown and port-register skew, then the register-file port report
revision-target-reports: $(REV_FLOW_DIR)/final.gds
	$(MAKE) final-reports REPORTS_FROM=$(REV_FLOW_DIR) REPORTS_FLOORPLAN=$(FLOW_DIR)/floorplan.def \
	    REPORTS_DIR=$(REV_REPORTS_DIR)
	$(MAKE) revision-port-report

# As release 1.3's: the overflow is read from release 1.2's final
# database, which keeps the markers of the last full global route. The
# revision's own global route routes only the changed nets' new branches.
revision-port-report: $(REV_FLOW_DIR)/final.gds
	$(MAKE) $(REV_HANDOFF_DIR)/tenaya_npu_port_report.txt HANDOFF_FROM=$(REV_FLOW_DIR) \
	    HANDOFF_DIR=$(REV_HANDOFF_DIR) HANDOFF_CONGESTION_DB=$(ECO_FLOW_DIR)/final.odb
	cat $(REV_HANDOFF_DIR)/tenaya_npu_port_report.txt

# Release 1.3.1's hand-off: the 13 views from the revision's database,
# spares.csv with the release that used each spare, and the mask list
revision-handoff: $(REV_FLOW_DIR)/final.gds $(REV_SPARES_CSV) revision-mask-list
	$(MAKE) handoff HANDOFF_FROM=$(REV_FLOW_DIR) HANDOFF_DIR=$(REV_HANDOFF_DIR) \
	    HANDOFF_CONGESTION_DB=$(ECO_FLOW_DIR)/final.odb
	cp $(REV_SPARES_CSV) $(REV_HANDOFF_DIR)/spares.csv
	cp $(REV_MASK_LIST) $(REV_HANDOFF_DIR)/mask_list.txt
	$(PYTHON) scripts/handoff_manifest.py $(REV_HANDOFF_DIR) --layout $(REV_FLOW_DIR) \
	    --with spares.csv --with mask_list.txt --out $(REV_HANDOFF_DIR)/README.txt

# Every own check of release 1.3.1; each runs, and make fails if any fails
revision-checks:
	$(MAKE) -k revision-test revision-registers revision-changes revision-sink-timing revision-spares-report \
	    revision-mask-list revision-equivalence revision-fault-equivalence revision-scan-flush \
	    revision-reset-check revision-target-reports

# For CI: the revision's stages through the final netlist, the change
# report and eqcheck
revision-ci: revision-flow-ci revision-equivalence
