# =============================================================================
# tools.mk : tool commands and libraries for the layout flow
# =============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

# =============================================================================
# Tools and machine
# =============================================================================

SYNTHESIS    := gatesyn
LAYOUT       := laypnr
PICTURE      := openroad
PYTHON       ?= python3
FLOW_THREADS := 8

# =============================================================================
# Kit
# =============================================================================

# FLOW_HOME comes from the machine's environment; where a shell has lost
# it, the machine's place of OpenROAD-flow-scripts stands in
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef

# Standard cells at SS, one list for each Vt
kit_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
           $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
           $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

SRAM_MASTERS := fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_64x256

LVT_SS_LIBS  := $(call kit_libs,LVT)
SLVT_SS_LIBS := $(call kit_libs,SLVT)
SRAM_LIBS    := $(foreach m,$(SRAM_MASTERS),$(KIT_LIB_DIR)/$(m).lib)

TECH_LEF     := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS    := $(foreach m,$(SRAM_MASTERS),$(KIT_LEF_DIR)/$(m).lef)

# =============================================================================
# Design
# =============================================================================

DESIGN_JSON  := design.json
design_field  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["$(1)"]))')
RTL_FILES    := $(call design_field,files)
RTL_INCLUDE  := $(call design_field,inc)
SDC          := constraints/tenaya_npu.sdc

FLOW_DIR     := build/flow

# A stage's stamp holds the hash of its inputs' contents and of its command
# line. It is rewritten only when that hash changes, so make's dates then
# follow content alone.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 ); \
	 if [ "$$(cat $@ 2>/dev/null)" != "$$new" ]; then echo "$$new" > $@; echo "inputs changed: $@"; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_EFFORT     := medium
SYNTH_LEAK_PRICE := 0.5
SYNTH_NETLIST    := $(FLOW_DIR)/synth/tenaya_npu.v

# Clock gating of held registers. A gate's own clock pin takes about the
# clock power of four flip-flops (release 1.0's power table: 5.9 uW an
# ICGx4 against 1.45 uW an SDFHx1), and each gate is one more branch
# that the tree must balance: a gate pays from 8 bits. Groups above 64
# bits are split.
SYNTH_CLOCK_GATE          := ICGx1_ASAP7_75t_L
SYNTH_CLOCK_GATE_MIN_BITS := 8
SYNTH_CLOCK_GATE_MAX_BITS := 64

SYNTH_ENV = SYNTH_OUT=$(FLOW_DIR)/synth \
            SYNTH_THREADS=$(FLOW_THREADS) \
            SYNTH_TOP=tenaya_npu \
            SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_INCLUDE="$(RTL_INCLUDE)" \
            SYNTH_SDC=$(SDC) \
            SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
            SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
            SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) \
            SYNTH_CLOCK_GATE_MAX_BITS=$(SYNTH_CLOCK_GATE_MAX_BITS) \
            SYNTH_LVT_LIBS="$(LVT_SS_LIBS)" \
            SYNTH_SLVT_LIBS="$(SLVT_SS_LIBS)" \
            SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
            SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)"

$(FLOW_DIR)/synth.stamp: FORCE
	$(call content_stamp,tools/synth.tcl $(RTL_FILES) $(wildcard rtl/*.vh) $(SDC) $(DESIGN_JSON),$(SYNTH_ENV))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth.stamp
	rm -f $@
	env $(SYNTH_ENV) $(SYNTHESIS) tools/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/synth.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "synthesis: no netlist written"; exit 1; }

# =============================================================================
# Layout stages
# =============================================================================

# Each stage reads the previous stage's database and writes its own.
# $(1) stage, $(2) its other inputs
define layout_stage
$(FLOW_DIR)/$(1).stamp: $(2) FORCE
	$$(call content_stamp,flow/common.tcl flow/$(1).tcl $(2),$(LAYOUT) -exit flow/$(1).tcl)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(LAYOUT) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(FLOW_DIR)/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "$(1): no database written"; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST) $(SDC)))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_DIR)/pdn.odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/scan_swap.odb $(SDC)))

# =============================================================================
# Layout picture
# =============================================================================

doc/layout_placement.png: $(FLOW_DIR)/place.odb scripts/layout_picture.tcl scripts/picture_views.tcl
	rm -f $@
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PICTURE) -gui -no_init scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	@test -s $@ || { echo "layout picture: no image written"; exit 1; }

.PHONY: FORCE
FORCE:

endif
