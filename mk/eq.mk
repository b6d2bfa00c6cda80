# ============================================================================
# eq.mk
# Equivalence of the synthesized netlist against the RTL
# ============================================================================

# Another netlist of the flow can be checked with EQ_NETLIST; the hints of
# the synthesis run still guide the proof.
EQ_DIR      = $(if $(filter -,$(SYNTH_PARAMETER)),$(BUILD)/eq,$(BUILD)/eq_tags_$(NUM_TAGS))
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS   ?= $(SYNTH_DIR)/hints
EQ_WALL_S  ?= 1800

.PHONY: eq
eq: synth
	$(EQ_RUN) $(TECH_PLATFORM) $(EQ_DIR) $(EQ_NETLIST) $(EQ_HINTS) $(THREADS) $(EQ_WALL_S) \
	    $(SYNTH_PARAMETER) $(RTL_FILES)
