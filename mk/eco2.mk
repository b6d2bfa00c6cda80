# ============================================================================
# eco2.mk
# ECO 2 recovery: estimate, layout, sign-off and checks
# ============================================================================

ECO2_OUT        := $(BUILD)/eco2
ECO2_PNR        := $(ECO2_OUT)/pnr
ECO2_TRIAL      := $(ECO2_OUT)/trial
ECO2_FINAL_DEF  := $(ECO2_PNR)/$(TOP).final.def
ECO2_FINAL_GDS  := $(ECO2_PNR)/$(TOP).gds
ECO2_HELD       := $(ECO2_PNR)/eco2_held_cells.txt
ECO2_SCRIPTS    := flow/eco2.tcl flow/eco2_common.tcl flow/scan.tcl
ECO2_ENV         = ECO_START_ODB=$(ECO1_PNR)/$(TOP).final.odb ECO_START_CHAINS=$(ECO1_PNR)/scan_chains.txt
ECO2_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-eco2

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

# The hold pass alone on ECO 1's final database, in a folder of its own:
# each chain out, routed, extracted and timed. The estimate then reads it
# with ECO 1's sign-off extraction and power table.
.PHONY: eco2-trial eco2-estimate
eco2-trial: $(ECO1_FINAL_DEF)
	@mkdir -p $(ECO2_TRIAL)/logs
	PNR_OUT=$(ECO2_TRIAL) ECO2_PASSES=hold $(ECO2_ENV) $(PNR_RUN) flow/eco2.tcl \
	    > $(ECO2_TRIAL)/logs/eco2_trial.log 2>&1 || { tail -n 20 $(ECO2_TRIAL)/logs/eco2_trial.log; exit 1; }
	@cat $(ECO2_TRIAL)/reports/eco2.txt

eco2-estimate: eco2-trial
	PNR_OUT=$(ECO2_TRIAL) ECO_START_ODB=$(ECO1_PNR)/$(TOP).final.odb \
	    ECO2_SIGNOFF_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics ECO2_SIGNOFF_POWER=$(ECO1_SIGNOFF_OUT)/power/instances.tsv \
	    ECO2_TRIAL_REPORTS=$(ECO2_TRIAL)/reports \
	    $(PNR_RUN) flow/eco2_estimate.tcl > $(ECO2_TRIAL)/logs/eco2_estimate.log 2>&1 \
	    || { tail -n 20 $(ECO2_TRIAL)/logs/eco2_estimate.log; exit 1; }
	@cat $(ECO2_TRIAL)/reports/eco2_estimate.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ifndef PNR_READ_ONLY

$(ECO2_PNR)/eco2.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) $(ECO2_SCRIPTS) $(PNR_SDC) $(PNR_SHIFT_SDC) $(ECO1_FINAL_DEF) FORCE
	$(stamp)

$(ECO2_PNR)/repair.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/route_repair.tcl $(ECO2_PNR)/eco2.stamp FORCE
	$(stamp)

$(ECO2_PNR)/finish.stamp: $(BACKEND_COMMON) flow/finish.tcl flow/merge_gds.py $(ECO2_PNR)/repair.stamp FORCE
	$(stamp)

$(ECO2_PNR)/5_route.odb: $(ECO2_PNR)/eco2.stamp
	@mkdir -p $(ECO2_PNR)/logs
	PNR_OUT=$(ECO2_PNR) $(ECO2_ENV) $(PNR_RUN) flow/eco2.tcl 2>&1 | tee $(ECO2_PNR)/logs/5_eco2.log
	@test -f $@

$(ECO2_PNR)/5_repair.odb: $(ECO2_PNR)/repair.stamp $(ECO2_PNR)/5_route.odb
	PNR_OUT=$(ECO2_PNR) REPAIR_HELD_CELLS=$(ECO2_HELD) $(PNR_RUN) flow/route_repair.tcl 2>&1 | tee $(ECO2_PNR)/logs/5_repair.log
	@test -f $@

$(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) &: $(ECO2_PNR)/finish.stamp $(ECO2_PNR)/5_repair.odb
	PNR_OUT=$(ECO2_PNR) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(ECO2_PNR)/logs/6_finish.log
	@test -f $(ECO2_FINAL_DEF) && test -f $(ECO2_FINAL_GDS)

endif

.PHONY: eco2 eco2-layout
eco2: eco2-src
	@$(MAKE) --no-print-directory eco2-layout

eco2-layout: $(ECO2_FINAL_DEF)

# ----------------------------------------------------------------------------
# The project's checks on the ECO 2 layout
# ----------------------------------------------------------------------------

ECO2_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_OUT=$(ECO2_PNR) PNR_READ_ONLY=1

.PHONY: eco2-check-routed eco2-scan-sim eco2-views eco2-census eco2-eq eco2-vt-twins

eco2-check-routed:
	CHECK_FLOORPLAN_DEF=$(PNR_OUT)/1_floorplan.def $(ECO2_LAYOUT_MAKE) check-routed

eco2-scan-sim:
	$(ECO2_LAYOUT_MAKE) scan-sim-bad scan-sim SCAN_NETLIST=$(ECO2_PNR)/$(TOP).final.v \
	    SCAN_CHAINS=$(ECO2_PNR)/scan_chains.txt SCAN_OUT=$(ECO2_OUT)/scan

# The abstract must equal release 1.0's, since pins and blockages are frozen
eco2-views:
	$(ECO2_LAYOUT_MAKE) views VIEW_DIR=$(ECO2_OUT)/views VIEW_SPEF=$(ECO2_SIGNOFF_OUT)/parasitics/SS.spef
	cmp $(ECO2_OUT)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef
	@echo "eco2-views: abstract equal to release 1.0's"

# The clock tree is ECO 1's, which is release 1.0's with 20 added sinks
eco2-census:
	$(ECO2_LAYOUT_MAKE) buffer-census CENSUS_CTS_DEF=$(PNR_OUT)/3_cts.def

# ECO 2 changes no function: its routed netlist against ECO 1's. A netlist
# with the buffer on one output port made an inverter must be found not
# equivalent (exit 1 with the proof's own verdict line, not a failed start).
ECO2_EQ_BAD := $(ECO2_OUT)/eq_bad_input/$(TOP).bad.v

eco2-eq:
	$(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(ECO2_OUT)/eq_layout $(ECO1_FINAL_DEF:.def=.v) $(ECO2_FINAL_DEF:.def=.v) \
	    $(THREADS) $(EQ_WALL_S)
	@mkdir -p $(dir $(ECO2_EQ_BAD))
	python3 tests/cases/eco2_wrong_gate.py $(ECO2_FINAL_DEF:.def=.v) $(ECO2_EQ_BAD)
	@code=0; \
	 $(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(ECO2_OUT)/eq_bad $(ECO1_FINAL_DEF:.def=.v) $(ECO2_EQ_BAD) \
	     $(THREADS) $(EQ_WALL_S) > $(ECO2_OUT)/eq_bad.log 2>&1 || code=$$?; \
	 tail -n 1 $(ECO2_OUT)/eq_bad.log; \
	 test $$code -eq 1 && grep -q "^eq_netlists: .*exit 1 " $(ECO2_OUT)/eq_bad.log \
	     || { echo "eco2-eq: the altered netlist was not found different (exit $$code)"; exit 1; }
	@echo "eco2-eq: PASS"

# LVT and RVT twins have the same size, pins and obstructions in the LEFs,
# so that a swap moves no wire. With a copy of the LVT LEF whose pins are
# moved, the check must fail.
ECO2_TWINS_BAD := $(ECO2_OUT)/vt_twins_bad
ECO2_SC_LEFS    = $(shell echo 'source $(TECH_PLATFORM); puts $$SC_LEFS' | tclsh)
ECO2_LVT_LEF    = $(filter %_L_1x_220121a.lef,$(ECO2_SC_LEFS))

eco2-vt-twins:
	python3 flow/vt_twins.py $(addprefix --lef ,$(ECO2_SC_LEFS)) --start-def $(ECO1_FINAL_DEF) \
	    --def $(ECO2_FINAL_DEF) --out $(ECO2_OUT)/vt_twins.txt
	@mkdir -p $(ECO2_TWINS_BAD)
	python3 tests/cases/moved_pin_lef.py $(ECO2_LVT_LEF) $(ECO2_TWINS_BAD)/moved_pins.lef
	@if python3 flow/vt_twins.py $(addprefix --lef ,$(filter-out $(ECO2_LVT_LEF),$(ECO2_SC_LEFS))) \
	     --lef $(ECO2_TWINS_BAD)/moved_pins.lef --start-def $(ECO1_FINAL_DEF) --def $(ECO2_FINAL_DEF) \
	     --out $(ECO2_TWINS_BAD)/vt_twins.txt > $(ECO2_TWINS_BAD)/run.log 2>&1; then \
	     echo "eco2-vt-twins: moved pins passed"; exit 1; \
	 fi
	@tail -n 1 $(ECO2_TWINS_BAD)/run.log
	@echo "eco2-vt-twins: PASS"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Cells that ECO 2 resized or swapped, over the SRAM outlines
ECO2_PICTURE := doc/img/eco2.png

.PHONY: eco2-picture
eco2-picture:
	@mkdir -p doc/img $(ECO2_OUT)/picture $(ECO2_PNR)/logs
	python3 flow/eco_changes.py --start-def $(ECO1_FINAL_DEF) --def $(ECO2_FINAL_DEF) --out-dir $(ECO2_OUT)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FINAL_DEF) PICTURE_PNG=$(ECO2_PNR)/eco2_full.png \
	    PICTURE_RESIZED=$(ECO2_OUT)/picture/resized.txt PICTURE_SWAPPED=$(ECO2_OUT)/picture/swapped.txt \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/eco2_picture.tcl > $(ECO2_PNR)/logs/picture.log 2>&1
	magick $(ECO2_PNR)/eco2_full.png -resize 900x -colors 64 $(ECO2_PICTURE)
	@test -s $(ECO2_PICTURE)
