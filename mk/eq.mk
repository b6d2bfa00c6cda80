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

# ----------------------------------------------------------------------------
# Routed netlist
# ----------------------------------------------------------------------------

# The RTL against the synthesized netlist, then that netlist against the
# routed one. A routed netlist with the buffer on one output port made an
# inverter must be found not equivalent (exit 1 with the proof's own
# verdict line, not a failed start).
EQ_ROUTED     := $(PNR_OUT)/$(TOP).final.v
EQ_ROUTED_BAD := $(BUILD)/eq_bad_input/$(TOP).bad.v

.PHONY: eq-routed
eq-routed: synth
	$(EQ_RUN) $(TECH_PLATFORM) $(BUILD)/eq_synth $(SYNTH_NETLIST) $(SYNTH_DIR)/hints $(THREADS) $(EQ_WALL_S) \
	    $(SYNTH_PARAMETER) $(RTL_FILES)
	$(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(BUILD)/eq_layout $(SYNTH_NETLIST) $(EQ_ROUTED) $(THREADS) $(EQ_WALL_S)
	@mkdir -p $(dir $(EQ_ROUTED_BAD))
	python3 tests/cases/wrong_port_gate.py $(EQ_ROUTED) $(EQ_ROUTED_BAD)
	@code=0; \
	 $(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(BUILD)/eq_bad $(SYNTH_NETLIST) $(EQ_ROUTED_BAD) \
	     $(THREADS) $(EQ_WALL_S) > $(BUILD)/eq_bad.log 2>&1 || code=$$?; \
	 tail -n 1 $(BUILD)/eq_bad.log; \
	 test $$code -eq 1 && grep -q "^eq_netlists: .*exit 1 " $(BUILD)/eq_bad.log \
	     || { echo "eq-routed: the altered netlist was not found different (exit $$code)"; exit 1; }
	@echo "eq-routed: PASS"
