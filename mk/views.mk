# ============================================================================
# views.mk
# Hand-off views of the routed block and their checks
# ============================================================================

VIEW_DIR      := $(BUILD)/views
VIEW_LOGS     := $(VIEW_DIR)/logs
VIEW_CHECKS   := $(VIEW_DIR)/check
VIEW_MODES    := func shift
VIEW_CORNERS  := SS TT FF
CHECK_CORNERS := SS TT FF

# The router's extraction unless a sign-off run's is named; make signoff
# names its own, so that the views time the block as sign-off did.
VIEW_SPEF     ?= $(PNR_OUT)/5_route.spef

export VIEW_DIR VIEW_SPEF

# Every view is built from the final database, then each check runs on the
# views and on damaged copies, which it must fail.
.PHONY: views view-files check-abstract tile-smoke check-sdc check-model pin-report
views: view-files check-abstract check-sdc check-model tile-smoke
	cd $(VIEW_DIR) && sha256sum $$(ls -p | grep -v "/$$" | grep -v "^MANIFEST$$") reports/* > MANIFEST
	@cat $(VIEW_DIR)/MANIFEST

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

view-files: $(FINAL_GDS) $(FINAL_DEF)
	rm -rf $(VIEW_DIR)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS) $(VIEW_CHECKS)
	@$(MAKE) --no-print-directory pin-report
	cp $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	cp $(PNR_OUT)/$(TOP).final.v $(VIEW_DIR)/$(TOP).v
	cp $(VIEW_SPEF) $(VIEW_DIR)/$(TOP).spef
	@echo "parasitics from $(VIEW_SPEF)" > $(VIEW_DIR)/reports/spef_source.txt
	$(PNR_RUN) flow/abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1
	@grep "^abstract:" $(VIEW_LOGS)/abstract.log
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	     echo "views: portable SDC $$mode $$corner"; \
	     MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/write_sdc.tcl > $(VIEW_LOGS)/sdc_$${mode}_$$corner.log 2>&1 || exit 1; \
	     test -s $(VIEW_DIR)/$(TOP).$$mode.$$corner.sdc || exit 1; \
	 done; done
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	     echo "views: timing model $$mode $$corner"; \
	     VIEW_MODE=$$mode VIEW_KIND=$$corner $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/lib_$${mode}_$$corner.log 2>&1 || exit 1; \
	     test -s $(VIEW_DIR)/$(TOP)_$${mode}_$$corner.lib || exit 1; \
	 done; done

# Pin edges, layers and windows for the integration notes
pin-report: $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR)/reports
	PIN_REPORT=$(VIEW_DIR)/reports/pins.txt $(PNR_RUN) flow/pin_report.tcl 2>&1 | grep "^pin_report"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each damaged copy names the rule that must catch it. The fully blocked
# copy is written by the router's own abstract writer.
ABSTRACT_FAULTS := blocked:stripes missing_pin:ports moved_pin:ports supply_layer:supply \
                   obs_over_pin:overlap no_m1_obs:cover oversize:size bad_layer:ports
READ_FAULTS     := missing_pin bad_layer

check-abstract:
	@mkdir -p $(VIEW_CHECKS) $(VIEW_LOGS)
	$(PNR_RUN) flow/check_abstract.tcl 2>&1 | tee $(VIEW_LOGS)/check_abstract.log
	@grep -q "^check_abstract: PASS" $(VIEW_LOGS)/check_abstract.log
	$(PNR_RUN) flow/read_abstract.tcl 2>&1 | tee $(VIEW_LOGS)/read_abstract.log
	@grep -q "^read_abstract: PASS" $(VIEW_LOGS)/read_abstract.log
	BLOCKED_LEF=$(VIEW_CHECKS)/blocked.lef $(PNR_RUN) tests/cases/blocked_abstract.tcl > $(VIEW_LOGS)/blocked.log 2>&1
	@for pair in $(ABSTRACT_FAULTS); do \
	     fault=$${pair%%:*}; rule=$${pair##*:}; \
	     if [ $$fault != blocked ]; then \
	         tclsh tests/cases/abstract_fault.tcl $$fault $(VIEW_DIR)/$(TOP).lef $(VIEW_CHECKS)/$$fault.lef || exit 1; \
	     fi; \
	     if CHECK_LEF=$(VIEW_CHECKS)/$$fault.lef $(PNR_RUN) flow/check_abstract.tcl > $(VIEW_LOGS)/check_abstract_$$fault.log 2>&1; then \
	         echo "check_abstract passed the fault $$fault"; exit 1; \
	     fi; \
	     grep -q "^check_abstract: FAIL" $(VIEW_LOGS)/check_abstract_$$fault.log || exit 1; \
	     grep -A1 "^check_abstract: $$rule [0-9]* faults" $(VIEW_LOGS)/check_abstract_$$fault.log || exit 1; \
	 done
	@for fault in $(READ_FAULTS); do \
	     if CHECK_LEF=$(VIEW_CHECKS)/$$fault.lef $(PNR_RUN) flow/read_abstract.tcl > $(VIEW_LOGS)/read_abstract_$$fault.log 2>&1; then \
	         echo "read_abstract passed the fault $$fault"; exit 1; \
	     fi; \
	     grep "^read_abstract: \|^  " $(VIEW_LOGS)/read_abstract_$$fault.log || exit 1; \
	 done

# Two copies of the abstract routed in a small tile, side by side in R0, and
# R0 beside MY with the second M5 track pattern that a mirrored copy needs.
# Without that pattern the MY copy's M5 pins cannot be reached, and the fully
# blocked abstract leaves no stripe free: both must fail.
TILE_DIR := $(BUILD)/views_tile
TILE_RUN  = PNR_OUT=$(TILE_DIR) $(PNR_RUN) flow/tile_smoke.tcl

tile-smoke:
	@mkdir -p $(TILE_DIR)/logs
	@for orient in R0 MY; do \
	     TILE_ORIENT_B=$$orient TILE_DIR=$(TILE_DIR)/$$orient $(TILE_RUN) > $(TILE_DIR)/logs/tile_smoke_$$orient.log 2>&1 || true; \
	     awk '/^tile_smoke: wire length/ { faults = 1 } /^tile_smoke: / && !/^tile_smoke: net / || faults && /^  / { print }' $(TILE_DIR)/logs/tile_smoke_$$orient.log; \
	     grep -q "^tile_smoke: PASS" $(TILE_DIR)/logs/tile_smoke_$$orient.log || exit 1; \
	 done
	@if TILE_ORIENT_B=MY TILE_SECOND_M5=0 TILE_DIR=$(TILE_DIR)/one_m5 $(TILE_RUN) > $(TILE_DIR)/logs/tile_smoke_one_m5.log 2>&1; then \
	     echo "tile_smoke routed an MY copy on one M5 track pattern"; exit 1; \
	 fi
	@grep "^tile_smoke: wire length\|^tile_smoke: FAIL" $(TILE_DIR)/logs/tile_smoke_one_m5.log
	BLOCKED_LEF=$(TILE_DIR)/blocked.lef $(PNR_RUN) tests/cases/blocked_abstract.tcl > $(TILE_DIR)/logs/blocked.log 2>&1
	@if TILE_LEF=$(TILE_DIR)/blocked.lef TILE_ORIENT_B=R0 TILE_DIR=$(TILE_DIR)/blocked $(TILE_RUN) > $(TILE_DIR)/logs/tile_smoke_blocked.log 2>&1; then \
	     echo "tile_smoke passed the blocked abstract"; exit 1; \
	 fi
	@grep "^tile_smoke: FAIL\|^  detour\|^  stripes" $(TILE_DIR)/logs/tile_smoke_blocked.log

# A measurement, not a check: the tile check at other tile margins, with
# the global router's first routes kept, and with the nets of track 7 moved
# to tracks 3 and 4, so that a detour can be traced to where the router's
# cell grid falls on the copies. The margins are then run again on a copy
# of the abstract with a guard track opened beside each stripe. Each run
# must end in a verdict; the table lists the nets that go around a copy.
TILE_SCAN_Y := 9.216 9.408 9.600 9.792 9.984 10.176 10.368 10.560 10.752 10.944 11.136 11.328 11.520
TILE_SCAN_X := 9.024 9.216 9.408 9.600 9.792 9.984 10.176

TILE_GUARD_LEF    = $(TILE_DIR)/scan/guard_track.lef
TILE_GUARD_TRACKS = 10

.PHONY: tile-scan
tile-scan:
	@mkdir -p $(TILE_DIR)/scan
	@rm -f $(TILE_DIR)/scan/scan.txt
	@run() { \
	     name=$$1; shift; \
	     env "$$@" TILE_DIR=$(TILE_DIR)/scan/$$name PNR_OUT=$(TILE_DIR) $(PNR_RUN) flow/tile_smoke.tcl > $(TILE_DIR)/scan/$$name.log 2>&1 || true; \
	     verdict=$$(grep -o "^tile_smoke: PASS\|^tile_smoke: FAIL" $(TILE_DIR)/scan/$$name.log | cut -d" " -f2); \
	     test -n "$$verdict" || { echo "tile-scan: $$name ended without a verdict ($(TILE_DIR)/scan/$$name.log)"; return 1; }; \
	     detours=$$(sed -n "s/^  detour: \([a-z_]*\) is \([0-9.]*\) um long.*/\1 \2/p" $(TILE_DIR)/scan/$$name.log | tr "\n" " "); \
	     printf "%-22s %-4s %s\n" "$$name" "$$verdict" "$${detours:--}" | tee -a $(TILE_DIR)/scan/scan.txt; \
	 }; \
	 for orient in R0 MY; do \
	     for y in $(TILE_SCAN_Y); do run $${orient}_y$$y TILE_ORIENT_B=$$orient TILE_MARGIN_Y=$$y || exit 1; done; \
	 done; \
	 for x in $(TILE_SCAN_X); do run R0_x$$x TILE_ORIENT_B=R0 TILE_MARGIN_X=$$x || exit 1; done; \
	 for orient in R0 MY; do run $${orient}_first_routes TILE_ORIENT_B=$$orient TILE_FIRST_ROUTES=1 || exit 1; done; \
	 for track in 3 4; do for orient in R0 MY; do run $${orient}_track$$track TILE_ORIENT_B=$$orient TILE_LAST_TRACK=$$track || exit 1; done; done; \
	 python3 tests/cases/guard_track_lef.py $(VIEW_DIR)/$(TOP).lef $(TILE_GUARD_LEF) || exit 1; \
	 guard="TILE_LEF=$(TILE_GUARD_LEF) TILE_STRIPE_TRACKS=$(TILE_GUARD_TRACKS)"; \
	 for orient in R0 MY; do \
	     for y in $(TILE_SCAN_Y); do run guard_$${orient}_y$$y $$guard TILE_ORIENT_B=$$orient TILE_MARGIN_Y=$$y || exit 1; done; \
	 done; \
	 for x in $(TILE_SCAN_X); do run guard_R0_x$$x $$guard TILE_ORIENT_B=R0 TILE_MARGIN_X=$$x || exit 1; done; \
	 for track in 3 4; do for orient in R0 MY; do run guard_$${orient}_track$$track $$guard TILE_ORIENT_B=$$orient TILE_LAST_TRACK=$$track || exit 1; done; done
	@echo "tile-scan: $(TILE_DIR)/scan/scan.txt"

# ----------------------------------------------------------------------------
# Portable constraints
# ----------------------------------------------------------------------------

# Each portable SDC is read back with the netlist, SPEF and Liberty alone,
# and must give the sign-off SDC's slacks. A copy with a misspelled port and
# one without an output delay must fail.
SDC_VIEWS := CHECK_NETLIST=$(VIEW_DIR)/$(TOP).v CHECK_SPEF=$(VIEW_DIR)/$(TOP).spef CHECK_CORNERS="$(CHECK_CORNERS)" \
             CHECK_FUNC_SDC=$(PNR_SDC) CHECK_SHIFT_SDC=$(PNR_SHIFT_SDC)

check-sdc:
	@mkdir -p $(VIEW_CHECKS) $(VIEW_LOGS)
	$(SDC_VIEWS) $(PNR_RUN) flow/check_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/check_sdc.log
	@grep -q "^check_sdc: PASS" $(VIEW_LOGS)/check_sdc.log
	@for case in misspell:hsel drop:wb_last; do \
	     kind=$${case%%:*}; \
	     mkdir -p $(VIEW_CHECKS)/$$kind; \
	     python3 tests/cases/broken_sdc.py $(VIEW_DIR)/$(TOP).func.SS.sdc \
	         $(VIEW_CHECKS)/$$kind/$(TOP).func.SS.sdc $$kind $${case#*:} || exit 1; \
	     if $(SDC_VIEWS) VIEW_DIR=$(VIEW_CHECKS)/$$kind CHECK_MODES=func CHECK_CORNERS=SS \
	         $(PNR_RUN) flow/check_sdc.tcl > $(VIEW_LOGS)/check_sdc_$$kind.log 2>&1; then \
	         echo "check_sdc passed a $$kind SDC"; exit 1; \
	     fi; \
	     grep "^check_sdc: FAIL\|^check_sdc: func SS portable" $(VIEW_LOGS)/check_sdc_$$kind.log || exit 1; \
	 done

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Each model in a wrapper against the routed block at every corner, first as
# the model is written (no port drivers, 3 ps) and then in the functional
# mode with the BUFx4 on every data input (12 ps, over the 10.4 ps that the
# lumped pin capacitance costs on the longest port nets at SS). A model with
# one output's delays scaled must fail.
check-model:
	@mkdir -p $(VIEW_CHECKS)/bad $(VIEW_LOGS)
	@for mode in $(VIEW_MODES); do for corner in $(CHECK_CORNERS); do \
	     CHECK_STEP=block CHECK_MODE=$$mode CHECK_KIND=$$corner $(PNR_RUN) flow/check_model.tcl > $(VIEW_LOGS)/check_block_$${mode}_$$corner.log 2>&1 || exit 1; \
	     CHECK_STEP=model CHECK_MODE=$$mode CHECK_KIND=$$corner $(PNR_RUN) flow/check_model.tcl > $(VIEW_LOGS)/check_model_$${mode}_$$corner.log 2>&1; \
	     grep "^check_model: [a-z]* [A-Z]*, \|^check_model: worst\|^check_model: FAIL\|^check_model: PASS" $(VIEW_LOGS)/check_model_$${mode}_$$corner.log; \
	     grep -q "^check_model: PASS" $(VIEW_LOGS)/check_model_$${mode}_$$corner.log || exit 1; \
	 done; done
	@for corner in $(CHECK_CORNERS); do \
	     CHECK_DRIVER=1 CHECK_STEP=block CHECK_MODE=func CHECK_KIND=$$corner $(PNR_RUN) flow/check_model.tcl > $(VIEW_LOGS)/check_block_driver_$$corner.log 2>&1 || exit 1; \
	     CHECK_DRIVER=1 CHECK_TOLERANCE=12 CHECK_STEP=model CHECK_MODE=func CHECK_KIND=$$corner $(PNR_RUN) flow/check_model.tcl > $(VIEW_LOGS)/check_model_driver_$$corner.log 2>&1; \
	     grep "^check_model: [a-z]* [A-Z]*, \|^check_model: worst\|^check_model: FAIL\|^check_model: PASS" $(VIEW_LOGS)/check_model_driver_$$corner.log; \
	     grep -q "^check_model: PASS" $(VIEW_LOGS)/check_model_driver_$$corner.log || exit 1; \
	 done
	python3 tests/cases/damaged_model.py $(VIEW_DIR)/$(TOP)_func_SS.lib $(VIEW_CHECKS)/bad/scaled_output.lib --pin core0_rsp_valid --scale 1.2
	@if CHECK_LIB=$(VIEW_CHECKS)/bad/scaled_output.lib CHECK_STEP=model CHECK_MODE=func CHECK_KIND=SS $(PNR_RUN) flow/check_model.tcl > $(VIEW_LOGS)/check_model_bad.log 2>&1; then \
	     echo "check_model passed a damaged model"; exit 1; \
	 fi
	@grep "^check_model: FAIL\|^check_model: core0_rsp_valid" $(VIEW_LOGS)/check_model_bad.log
