# =============================================================================
# eco.mk : functional ECO glare_count (release 1.2) on release 1.1's database
# =============================================================================

# Included after tools.mk and route.mk. Release 1.1's RTL, bench and flow
# stay as they are; the ECO works on a patched copy of the sources under
# $(ECO_DIR)/src and on release 1.1's final database in $(FLOW_DIR).

ECO_NAME        := glare_count
ECO_DIR         := build/eco/$(ECO_NAME)
ECO_SRC         := $(ECO_DIR)/src
ECO_DESIGN_JSON := $(ECO_SRC)/design.json
ECO_PATCHES     := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SYNTH_DIR   := $(ECO_DIR)/synth
ECO_SYNTH       := $(ECO_SYNTH_DIR)/tenaya_npu.v

.PHONY: eco-source eco-synth

eco-source: $(ECO_DESIGN_JSON)

eco-synth: $(ECO_SYNTH)

# =============================================================================
# Patched sources
# =============================================================================

ECO_SOURCE_INPUTS = scripts/eco_source.py design.json $(ECO_PATCHES) \
                    $(shell find rtl tb model tests/cases tests/unit -type f \
                        ! -path '*/__pycache__/*' | sort)

$(ECO_DIR)/source.stamp: FORCE
	$(call content_stamp,$(ECO_SOURCE_INPUTS),$(PYTHON) scripts/eco_source.py)

$(ECO_DESIGN_JSON): $(ECO_DIR)/source.stamp
	$(PYTHON) scripts/eco_source.py $(ECO_NAME) $(ECO_SRC) > $(ECO_DIR)/source.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/source.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco-source: no design.json written"; exit 1; }

# =============================================================================
# Synthesis of the patched RTL, with release 1.1's script and settings
# =============================================================================

eco_design_field = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["$(1)"]))' 2>/dev/null)


$(ECO_DIR)/synth.stamp: $(ECO_DESIGN_JSON) FORCE
	$(call content_stamp,tools/synth.tcl $(ECO_DESIGN_JSON) $(wildcard $(ECO_SRC)/rtl/*) $(SDC),$(SYNTH_ENV))

$(ECO_SYNTH): $(ECO_DIR)/synth.stamp
	rm -f $@
	mkdir -p $(ECO_SYNTH_DIR)
	env $(SYNTH_ENV) SYNTH_OUT=$(ECO_SYNTH_DIR) \
	    SYNTH_FILES="$(call eco_design_field,files)" \
	    SYNTH_INCLUDE="$(call eco_design_field,inc)" \
	    $(SYNTHESIS) tools/synth.tcl > $(ECO_DIR)/synth.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/synth.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco synthesis: no netlist written"; exit 1; }

# =============================================================================
# Tests of the patched copy
# =============================================================================

# The copy's model tests and case check, the unit benches of the two units
# that the ECO changes (npu_ring with its node, npu_mask), then the copy's
# testbench with its runs, its GLARE_COUNT runs and the runs that must fail.
# The testbench runs from the project's root, where its case folder lies.
ECO_UNIT_BUILD := $(abspath $(ECO_DIR))

.PHONY: eco-test

eco-test: $(ECO_DESIGN_JSON)
	cd $(ECO_SRC) && $(PYTHON) -m unittest discover -s model -p 'test_*.py'
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --check
	UNIT_BUILD=$(ECO_UNIT_BUILD)/tb_unit_ring bash $(ECO_SRC)/tests/unit/ring/run.sh
	UNIT_BUILD=$(ECO_UNIT_BUILD)/tb_unit_mask bash $(ECO_SRC)/tests/unit/mask/run.sh
	bash $(ECO_SRC)/tb/run.sh
	bash $(ECO_SRC)/tb/run.sh breaks

# =============================================================================
# Registers whose next state the ECO changes
# =============================================================================

# A structural comparison of every register's next-state cone shortlists;
# each shortlisted register is settled by a SAT proof (Yosys). The list
# must match flow/eco_glare_count/expected_registers.txt, or the target
# fails after writing it.
ECO_REGISTERS     := $(ECO_DIR)/registers.txt
ECO_EXPECTED_REGS := flow/eco_glare_count/expected_registers.txt

.PHONY: eco-registers eco-patch eco-place

eco-registers: $(ECO_REGISTERS)

$(ECO_DIR)/registers.stamp: $(ECO_SYNTH) FORCE
	$(call content_stamp,scripts/eco_registers.py $(ECO_EXPECTED_REGS) $(SYNTH_NETLIST) $(FLOW_DIR)/synth/registers.tsv $(ECO_SYNTH) $(ECO_SYNTH_DIR)/registers.tsv,$(PYTHON) scripts/eco_registers.py --threads $(FLOW_THREADS))

$(ECO_REGISTERS): $(ECO_DIR)/registers.stamp
	rm -f $@
	$(PYTHON) scripts/eco_registers.py $(FLOW_DIR)/synth $(ECO_SYNTH_DIR) $@ \
	    --expect $(ECO_EXPECTED_REGS) --threads $(FLOW_THREADS) --work $(ECO_DIR)/scratch_patch/register_proofs \
	    > $(ECO_DIR)/registers.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/registers.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco-registers: no list written"; exit 1; }

# =============================================================================
# Layout stages of the ECO: eco_patch, eco_place
# =============================================================================

# Release 1.1's final database is read from $(FLOW_DIR) and never written.
# Each stage writes its database and DEF into $(ECO_FLOW_DIR); its stamp
# holds the content of its scripts and inputs, so a stage reruns when they
# change, not when their dates do.
ECO_FLOW_DIR       := $(ECO_DIR)/flow
ECO_PATCH_COMMANDS := $(ECO_FLOW_DIR)/eco_patch_commands.tcl
ECO_LAYOUT_ENV     := ECO_START_DIR=$(FLOW_DIR) ECO_FLOW_DIR=$(ECO_FLOW_DIR) ECO_DIR=$(ECO_DIR) \
                      ECO_PATCH_COMMANDS=$(ECO_PATCH_COMMANDS)
ECO_LAYOUT_COMMON  := flow/common.tcl flow/eco_glare_count/eco_common.tcl

eco-patch: $(ECO_FLOW_DIR)/eco_patch.odb

eco-place: $(ECO_FLOW_DIR)/eco_place.odb

# The patch's cells and connections, from the ECO's synthesis
$(ECO_FLOW_DIR)/eco_patch_commands.stamp: $(ECO_REGISTERS) FORCE
	$(call content_stamp,flow/eco_glare_count/cones.py scripts/eco_registers.py $(ECO_REGISTERS) $(SYNTH_NETLIST) $(ECO_SYNTH),$(PYTHON) flow/eco_glare_count/cones.py)

$(ECO_PATCH_COMMANDS): $(ECO_FLOW_DIR)/eco_patch_commands.stamp
	@mkdir -p $(ECO_FLOW_DIR)
	rm -f $@
	$(PYTHON) flow/eco_glare_count/cones.py $(ECO_REGISTERS) $(FLOW_DIR)/synth $(ECO_SYNTH_DIR) $@ \
	    > $(ECO_FLOW_DIR)/eco_patch_commands.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_DIR)/eco_patch_commands.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco patch commands: none written"; exit 1; }

# $(1) stage, $(2) its inputs. A failed stage removes its database.
define eco_layout_stage
$(ECO_FLOW_DIR)/$(1).stamp: $(2) FORCE
	$$(call content_stamp,$(ECO_LAYOUT_COMMON) flow/eco_glare_count/$(3).tcl $(2),$(ECO_LAYOUT_ENV) $(LAYOUT) -exit flow/eco_glare_count/$(3).tcl)

$(ECO_FLOW_DIR)/$(1).odb: $(ECO_FLOW_DIR)/$(1).stamp
	@mkdir -p $(ECO_FLOW_DIR)
	rm -f $$@
	env $(ECO_LAYOUT_ENV) $(LAYOUT) -exit flow/eco_glare_count/$(3).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(ECO_FLOW_DIR)/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "$(1): no database written"; exit 1; }
endef

$(eval $(call eco_layout_stage,eco_patch,$(FLOW_DIR)/final.odb $(ECO_PATCH_COMMANDS),patch))
$(eval $(call eco_layout_stage,eco_place,$(ECO_FLOW_DIR)/eco_patch.odb $(SDC),place))
