# ============================================================================
# tech.mk
# Restricted ASAP7 set-up for the flow
# ============================================================================

TECH_DIR      ?= $(BUILD)/tech
TECH_PLATFORM ?= $(TECH_DIR)/platform.tcl

.PHONY: tech
tech: $(TECH_PLATFORM)

$(TECH_PLATFORM): flow/tech_setup.tcl $(FLOW_SETTINGS) $(SETTINGS_SOURCED)
	tclsh flow/tech_setup.tcl $(TECH_DIR)
