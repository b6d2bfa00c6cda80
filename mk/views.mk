# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEW_DIR     := $(BUILD)/views
VIEW_SDC     := $(VIEW_DIR)/$(TOP).model.sdc
VIEW_CORNERS := SS TT FF
VIEW_LOGS    := $(VIEW_DIR)/logs

export VIEW_DIR VIEW_SDC

# GDS, netlist, SPEF and the SDC of each mode as built; the LEF abstract and
# one Liberty model for each corner written here. The abstract is held to the
# M7 reservation, and a fully blocked copy must fail that check.
.PHONY: views
views: $(FINAL_GDS) $(FINAL_DEF)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	cp $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	cp $(PNR_OUT)/$(TOP).final.v $(VIEW_DIR)/$(TOP).v
	cp $(PNR_OUT)/5_route.spef $(VIEW_DIR)/$(TOP).spef
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(VIEW_DIR)/
	grep -v "^set_driving_cell" constraints/$(TOP).func.sdc > $(VIEW_SDC)
	VIEW_KIND=lef $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/lef.log 2>&1
	@for corner in $(VIEW_CORNERS); do \
	     echo "views: timing model $$corner"; \
	     VIEW_KIND=$$corner $(PNR_RUN) flow/views.tcl > $(VIEW_LOGS)/lib_$$corner.log 2>&1 || exit 1; \
	     test -s $(VIEW_DIR)/$(TOP)_$$corner.lib || exit 1; \
	 done
	$(PNR_RUN) flow/check_abstract.tcl 2>&1 | tee $(VIEW_LOGS)/check_abstract.log
	@grep -q "^check_abstract: PASS" $(VIEW_LOGS)/check_abstract.log
	BLOCKED_LEF=$(VIEW_DIR)/check/blocked.lef $(PNR_RUN) tests/cases/blocked_abstract.tcl > $(VIEW_LOGS)/blocked.log 2>&1
	@if CHECK_LEF=$(VIEW_DIR)/check/blocked.lef $(PNR_RUN) flow/check_abstract.tcl > $(VIEW_LOGS)/check_abstract_bad.log 2>&1; then \
	     echo "check_abstract passed a fully blocked M7"; exit 1; \
	 fi
	@grep "^check_abstract: FAIL" $(VIEW_LOGS)/check_abstract_bad.log
	@ls -l $(VIEW_DIR)
