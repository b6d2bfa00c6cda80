# ============================================================================
# pnr.mk
# Floorplan, grid, placement and their checks
# ============================================================================

PNR_OUT     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_SDC     ?= constraints/$(SDC_STEM).func.sdc
PNR_LOGS    := $(PNR_OUT)/logs

export PNR_OUT PNR_NETLIST PNR_SDC THREADS

# The base grade's released stages find build/tech by default
ifneq ($(BUILD),build)
PNR_PLATFORM ?= $(BUILD)/tech/platform.tcl
export PNR_PLATFORM
endif

PNR_COMMON  := flow/pnr_setup.tcl flow/path_classes.tcl flow/sram_hold.tcl $(BUILD)/tech/platform.tcl $(LAYER_RC_FILE) $(FLOW_SETTINGS) $(SETTINGS_SOURCED)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# A check that reads another folder's finished layout sets PNR_READ_ONLY,
# so that no stage is rebuilt there.
ifndef PNR_READ_ONLY

$(PNR_OUT)/floorplan.stamp: $(PNR_COMMON) flow/floorplan.tcl flow/scan.tcl $(PIN_TABLE) $(PNR_NETLIST) FORCE
	$(stamp)

$(PNR_OUT)/grid.stamp: $(PNR_COMMON) flow/pdn.tcl $(PNR_OUT)/floorplan.stamp FORCE
	$(stamp)

$(PNR_OUT)/place.stamp: $(PNR_COMMON) flow/place.tcl flow/scan.tcl $(PNR_SDC) $(PNR_OUT)/grid.stamp FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_OUT)/1_floorplan.odb: $(PNR_OUT)/floorplan.stamp
	@mkdir -p $(PNR_LOGS)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(PNR_LOGS)/1_floorplan.log

$(PNR_OUT)/1_grid.odb: $(PNR_OUT)/grid.stamp $(PNR_OUT)/1_floorplan.odb
	@mkdir -p $(PNR_LOGS)
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(PNR_LOGS)/1_grid.log

$(PNR_OUT)/2_place.odb: $(PNR_OUT)/place.stamp $(PNR_OUT)/1_grid.odb
	@mkdir -p $(PNR_LOGS)
	$(PNR_RUN) flow/place.tcl 2>&1 | tee $(PNR_LOGS)/2_place.log
	@test -f $@

endif

.PHONY: floorplan grid place place-ci
floorplan: $(PNR_OUT)/1_floorplan.odb
grid: $(PNR_OUT)/1_grid.odb
place: $(PNR_OUT)/2_place.odb

# Through global placement and the scan stitch, every finding fatal
place-ci: $(PNR_OUT)/1_grid.odb
	@mkdir -p $(PNR_LOGS)
	PNR_STOP_AFTER=global $(PNR_RUN) flow/place.tcl 2>&1 | tee $(PNR_LOGS)/2_1_global.log
	@grep -q "^0 findings" $(PNR_OUT)/reports/place_checks.txt

# ----------------------------------------------------------------------------
# Outline and grid estimates
# ----------------------------------------------------------------------------

# The next outline of the 3:2 derivation from the last floorplan's areas,
# and the grid's static drop on the placed design before routing
.PHONY: outline-step ir-trial
outline-step:
	python3 flow/derive_outline.py $(PNR_OUT)/reports/floorplan.txt

ir-trial: $(PNR_OUT)/2_place.odb
	@mkdir -p $(PNR_LOGS)
	$(PNR_RUN) flow/ir_trial.tcl 2>&1 | tee $(PNR_LOGS)/ir_trial.log
	@grep -q "^VSS  feed points" $(PNR_OUT)/reports/ir_trial.txt

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_BAD_DEF             := $(PNR_OUT)/check/turned_macro.def
CHECK_GROWN_DEF           := $(PNR_OUT)/check/grown_outline.def
CHECK_GROWN_FLOORPLAN_DEF := $(PNR_OUT)/check/grown_outline_floorplan.def

# The placed design must pass, or fail only on items that signoff/pending
# lists for this configuration. A copy with one macro turned must fail, and
# so must a copy whose die and core grew, on both the outline and the
# starting utilization.
.PHONY: check-floorplan
check-floorplan: $(PNR_OUT)/2_place.odb
	@mkdir -p $(PNR_OUT)/check
	CHECK_DEF=$(PNR_OUT)/2_place.def CHECK_CHAINS=$(PNR_OUT)/scan_chains_place.txt \
	    $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(PNR_LOGS)/check_floorplan.log || true
	python3 flow/open_items.py $(PNR_LOGS)/check_floorplan.log check_floorplan $(CONFIG_NAME)
	python3 tests/cases/turned_macro.py $(PNR_OUT)/2_place.def $(CHECK_BAD_DEF) $(MACRO_NAME)
	@if CHECK_DEF=$(CHECK_BAD_DEF) CHECK_CHAINS=$(PNR_OUT)/scan_chains_place.txt $(PNR_RUN) flow/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_bad.log 2>&1; then \
	     echo "check_floorplan passed a turned macro"; exit 1; \
	 fi
	@grep "FAIL" $(PNR_LOGS)/check_floorplan_bad.log
	@grep -q "^check_floorplan: FAIL" $(PNR_LOGS)/check_floorplan_bad.log
	python3 tests/cases/grown_outline.py $(PNR_OUT)/1_floorplan.def $(CHECK_GROWN_FLOORPLAN_DEF)
	python3 tests/cases/grown_outline.py $(PNR_OUT)/2_place.def $(CHECK_GROWN_DEF)
	@if CHECK_DEF=$(CHECK_GROWN_DEF) CHECK_FLOORPLAN_DEF=$(CHECK_GROWN_FLOORPLAN_DEF) CHECK_CHAINS=$(PNR_OUT)/scan_chains_place.txt \
	     $(PNR_RUN) flow/check_floorplan.tcl > $(PNR_LOGS)/check_floorplan_grown.log 2>&1; then \
	     echo "check_floorplan passed a grown outline"; exit 1; \
	 fi
	@grep "FAIL" $(PNR_LOGS)/check_floorplan_grown.log
	@grep -q "^FAIL frozen_outline" $(PNR_LOGS)/check_floorplan_grown.log
	@grep -q "^FAIL utilization" $(PNR_LOGS)/check_floorplan_grown.log

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: picture
picture: $(PNR_OUT)/2_place.odb
	@mkdir -p doc/img $(PNR_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_OUT)/2_place.def PICTURE_PNG=$(PNR_OUT)/placed_full.png \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(PNR_LOGS)/picture.log
	magick $(PNR_OUT)/placed_full.png -resize 900x -colors 64 doc/img/placed.png
	@test -s doc/img/placed.png

# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------

# The verdict script on logs written for it: a pass, a failure whose item is
# listed, and three that must fail (an unlisted item, a miscounted verdict
# and a log without a verdict).
OPEN_ITEMS_CASES := tests/cases/open_items

.PHONY: open-items-cases
open-items-cases:
	python3 flow/open_items.py $(OPEN_ITEMS_CASES)/passed.log check_floorplan cfg $(OPEN_ITEMS_CASES)/pending
	python3 flow/open_items.py $(OPEN_ITEMS_CASES)/listed.log check_floorplan cfg $(OPEN_ITEMS_CASES)/pending
	@for case in unlisted miscounted crashed; do \
	     if python3 flow/open_items.py $(OPEN_ITEMS_CASES)/$$case.log check_floorplan cfg $(OPEN_ITEMS_CASES)/pending; then \
	         echo "open-items-cases: the $$case log passed"; exit 1; \
	     fi; \
	 done
	@echo "open-items-cases: PASS"

