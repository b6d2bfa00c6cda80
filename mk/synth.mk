# ============================================================================
# synth.mk
# Synthesis of the block to a gate netlist
# ============================================================================

TECH_PLATFORM ?= $(BUILD)/tech/platform.tcl

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
FUNC_SDC  := constraints/$(SDC_STEM).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc

# NUM_TAGS given on the command line is for the sizing study only: the run
# goes to its own folder, and build/synth keeps the RTL default.
ifeq ($(origin NUM_TAGS),command line)
SYNTH_DIR        := $(BUILD)/synth/tags_$(NUM_TAGS)
SYNTH_PARAMETER  := $(NUM_TAGS)
else
SYNTH_DIR        := $(BUILD)/synth
SYNTH_PARAMETER  := -
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns on new input content, as the layout stages do (stamp in
# pnr.mk). The grade's wire values are read through platform.tcl.
$(SYNTH_DIR)/synth.stamp: $(TECH_PLATFORM) $(LAYER_RC_FILE) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(DESIGN_JSON) $(FLOW_SETTINGS) $(SETTINGS_SOURCED) FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(TECH_PLATFORM) $(FUNC_SDC) $(SYNTH_DIR) $(THREADS) $(SYNTH_PARAMETER) $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.rpt | head -n 12
	@grep -h "$(SYNTH_NOTES)" $(SYNTH_DIR)/synth.log || true
