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
# Fails on a missing input and on any cell that no class takes.
.PHONY: buffer-census
buffer-census:
	@mkdir -p $(PNR_OUT)/logs
	$(PNR_RUN) flow/buffer_census.tcl 2>&1 | tee $(PNR_OUT)/logs/buffer_census.log
	python3 flow/buffer_census.py --census $(CENSUS_TABLES) --cts-def $(CENSUS_CTS_DEF) \
	    --out $(CENSUS_REPORT)
