# =============================================================================
# revision.mk : release 1.3.1, REVISION's patched copy, synthesis and tests
# =============================================================================

# Included after tools/tools.mk (content_stamp, SYNTHESIS, SYNTH_ENV, SDC)
# and tools/eco.mk (ECO_NAME, ECO_SOURCE_INPUTS, ECO_SYNTH_DIR). REV_DIR is
# shared with tools/revision_flow.mk, which sets it the same way. Release
# 1.2's synthesis is read by content in the stamps, never named as a make
# target, so that nothing here rebuilds release 1.2.
#
#   revision-source     the copy in $(REV_DIR)/src: release 1.2's patches,
#                       then those of eco/revision
#   revision-synth      its synthesis, with release 1.1's script and settings
#   revision-registers  the registers whose next state differs from release
#                       1.2's synthesis, held against
#                       flow/eco_metal/expected_registers.txt
#   revision-test       the copy's model tests and case check, the ring unit
#                       test, the bench runs, the breaks and the RTL faults
#
# REV_FUNCTION_THREADS (default 4) sets the threads of the register
# proofs. Synthesis keeps release 1.1's thread count (FLOW_THREADS).

REV_DIR              ?= build/eco/revision
REV_SRC              := $(REV_DIR)/src
REV_DESIGN_JSON      := $(REV_SRC)/design.json
REV_ECO_NAMES        := $(ECO_NAME)+revision
REV_PATCHES          := $(sort $(wildcard eco/revision/*.patch))
REV_SYNTH_DIR        := $(REV_DIR)/synth
REV_SYNTH            := $(REV_SYNTH_DIR)/tenaya_npu.v
REV_FUNCTION_THREADS ?= 4

.PHONY: revision-source revision-synth revision-registers revision-test

revision-source:    $(REV_DESIGN_JSON)
revision-synth:     $(REV_SYNTH)
revision-registers: $(REV_DIR)/registers.txt

# A list field of a design.json: $(1) file, $(2) key
rev_design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["$(2)"]))' 2>/dev/null)

# =============================================================================
# Patched sources
# =============================================================================

$(REV_DIR)/source.stamp: FORCE
	$(call content_stamp,$(ECO_SOURCE_INPUTS) $(REV_PATCHES),$(PYTHON) scripts/eco_source.py $(REV_ECO_NAMES))

$(REV_DESIGN_JSON): $(REV_DIR)/source.stamp
	$(PYTHON) scripts/eco_source.py $(REV_ECO_NAMES) $(REV_SRC) > $(REV_DIR)/source.log 2>&1 \
	    || { tail -20 $(REV_DIR)/source.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "revision-source: no design.json written"; exit 1; }

# =============================================================================
# Synthesis of the patched RTL, with release 1.1's script and settings
# =============================================================================

REV_SYNTH_ENV = $(SYNTH_ENV) SYNTH_OUT=$(REV_SYNTH_DIR)

$(REV_DIR)/synth.stamp: $(REV_DESIGN_JSON) FORCE
	$(call content_stamp,tools/synth.tcl $(REV_DESIGN_JSON) $(wildcard $(REV_SRC)/rtl/*) $(SDC),$(REV_SYNTH_ENV))

$(REV_SYNTH): $(REV_DIR)/synth.stamp
	rm -f $@
	mkdir -p $(REV_SYNTH_DIR)
	env $(REV_SYNTH_ENV) \
	    SYNTH_FILES="$(call rev_design_field,$(REV_DESIGN_JSON),files)" \
	    SYNTH_INCLUDE="$(call rev_design_field,$(REV_DESIGN_JSON),inc)" \
	    $(SYNTHESIS) tools/synth.tcl > $(REV_DIR)/synth.log 2>&1 \
	    || { tail -30 $(REV_DIR)/synth.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "revision synthesis: no netlist written"; exit 1; }

# =============================================================================
# Registers whose next state the revision changes
# =============================================================================

# The base is release 1.2's synthesis, since release 1.3 changed no RTL.
# Exactly one register may differ, bit 0 of the ring node's read word;
# every other register is proved equal, by structure or by a SAT proof.
REV_BASE_SYNTH_DIR := $(ECO_SYNTH_DIR)
REV_EXPECTED_REGS  := flow/eco_metal/expected_registers.txt

$(REV_DIR)/registers.stamp: $(REV_SYNTH) FORCE
	@test -s $(REV_BASE_SYNTH_DIR)/tenaya_npu.v \
	    || { echo "revision-registers: no release 1.2 netlist $(REV_BASE_SYNTH_DIR)/tenaya_npu.v"; exit 1; }
	$(call content_stamp,scripts/eco_registers.py $(REV_EXPECTED_REGS) $(REV_BASE_SYNTH_DIR)/tenaya_npu.v $(REV_BASE_SYNTH_DIR)/registers.tsv $(REV_SYNTH) $(REV_SYNTH_DIR)/registers.tsv,$(PYTHON) scripts/eco_registers.py --threads $(REV_FUNCTION_THREADS))

$(REV_DIR)/registers.txt: $(REV_DIR)/registers.stamp
	rm -f $@
	$(PYTHON) scripts/eco_registers.py $(REV_BASE_SYNTH_DIR) $(REV_SYNTH_DIR) $@ \
	    --expect $(REV_EXPECTED_REGS) --threads $(REV_FUNCTION_THREADS) --work $(REV_DIR)/registers_proofs \
	    > $(REV_DIR)/registers.log 2>&1 \
	    || { tail -20 $(REV_DIR)/registers.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "revision-registers: no list written"; exit 1; }

# =============================================================================
# Tests of the patched copy
# =============================================================================

# The bench runs from the project's root, where its case folder lies.
# tb/run.sh builds with four jobs; its faults build one bench each.
REV_TB_BUILD   := $(REV_DIR)/tb
REV_UNIT_BUILD := $(abspath $(REV_DIR))/unit_ring

revision-test: $(REV_DESIGN_JSON)
	cd $(REV_SRC) && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	cd $(REV_SRC) && $(PYTHON) model/make_cases.py --check
	UNIT_BUILD=$(REV_UNIT_BUILD) bash $(REV_SRC)/tests/unit/ring/run.sh
	TB_BUILD=$(REV_TB_BUILD) bash $(REV_SRC)/tb/run.sh
	TB_BUILD=$(REV_TB_BUILD) bash $(REV_SRC)/tb/run.sh breaks
	TB_BUILD=$(REV_TB_BUILD) bash $(REV_SRC)/tb/run.sh faults
