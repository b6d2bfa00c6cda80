# ============================================================================
# census.mk
# Hold and clock-tree buffer census of the routed block
# ============================================================================

PNR_OUT        ?= $(BUILD)/pnr
CENSUS_TABLES  := $(PNR_OUT)/reports/buffer_census
CENSUS_REPORT  := $(PNR_OUT)/reports/buffer_census.txt
CENSUS_CTS_DEF ?= $(PNR_OUT)/3_cts.def

# Reads 5_route.odb, 5_route.spef and scan_chains.txt in PNR_OUT, and the
# tree stage's DEF (an ECO names the release's).
# Fails on a missing input and on any cell that no class takes, and in a
# grade with sram_hold_on_branches set, on a hold cell at an SRAM pin that
# the arbitration path shares (addr_in, ce_in, we_in).
.PHONY: buffer-census
buffer-census:
	@mkdir -p $(PNR_OUT)/logs
	$(PNR_RUN) flow/buffer_census.tcl 2>&1 | tee $(PNR_OUT)/logs/buffer_census.log
	python3 flow/buffer_census.py --census $(CENSUS_TABLES) --cts-def $(CENSUS_CTS_DEF) \
	    --out $(CENSUS_REPORT)

# The census of a copy with one branch hold cell moved to an addr_in pin
# must fail. The grade of PNR_OUT must set sram_hold_on_branches.
.PHONY: buffer-census-bad
buffer-census-bad: buffer-census
	python3 tests/cases/hold_at_sram_pin.py --census $(CENSUS_TABLES) --cts-def $(CENSUS_CTS_DEF) \
	    --work $(PNR_OUT)/check/hold_at_sram_pin
