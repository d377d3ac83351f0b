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
