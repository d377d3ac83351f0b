# =============================================================================
# handoff.mk : hand-off views from the final layout
# =============================================================================

HANDOFF_DIR := build/handoff

.PHONY: handoff

$(HANDOFF_DIR)/tenaya_npu_ss.lib: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=slow $(LAYOUT) -exit flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/slow.log; exit 1; }

$(HANDOFF_DIR)/tenaya_npu_ff.lib: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=fast $(LAYOUT) -exit flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 \
	    || { tail -30 $(HANDOFF_DIR)/fast.log; exit 1; }

$(HANDOFF_DIR)/tenaya_npu.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/tenaya_npu_ss.lib $(HANDOFF_DIR)/tenaya_npu_ff.lib $(HANDOFF_DIR)/tenaya_npu.gds
