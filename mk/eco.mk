# ============================================================================
# eco.mk
# ECO 1 sources, bench, layout and sign-off
# ============================================================================

ECO1_DIR     := eco/eco1
ECO1_OUT     := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_OUT)/src
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(ECO1_DIR)/tb.patch
ECO1_DESIGN  := $(ECO1_DIR)/design.json

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL, testbench and reference model are copied and patched in
# a scratch folder. Files whose content changed are then copied over, so
# later steps see new dates only on new content.
.PHONY: eco1-src
eco1-src:
	@rm -rf $(ECO1_OUT)/src.new
	@mkdir -p $(ECO1_OUT)/src.new $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_OUT)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	     test -f $$patch || { echo "eco1-src: missing $$patch"; exit 1; }; \
	     patch -p1 -s -d $(ECO1_OUT)/src.new < $$patch || { echo "eco1-src: $$patch does not apply"; exit 1; }; \
	 done
	@find $(ECO1_OUT)/src.new -name '*.orig' -delete
	@rsync -rc --delete $(ECO1_OUT)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_OUT)/src.new
	@echo "eco1-src: $(ECO1_SRC) patched"

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and of the delta
# ----------------------------------------------------------------------------

# The patched RTL is synthesized in full, as the reference that sign-off's
# equivalence check compares the ECO netlist with. The layout takes only the
# delta, synthesized from a description of the added logic alone.
ECO1_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")
ECO1_SYNTH     := $(ECO1_OUT)/synth/$(TOP).v
ECO1_DELTA_TOP := spm_eco1_delta
ECO1_DELTA     := $(ECO1_OUT)/delta/$(ECO1_DELTA_TOP).v

.PHONY: eco1-synth eco1-delta
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory $(ECO1_SYNTH)

eco1-delta: $(ECO1_DELTA)

# Both rerun on new input content only, as the block's own synthesis does
$(ECO1_OUT)/synth/synth.stamp: $(TECH_PLATFORM) flow/layer_rc.tcl $(ECO1_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) \
                               $(ECO1_DESIGN) FORCE
	$(stamp)

$(ECO1_OUT)/delta/delta.stamp: $(TECH_PLATFORM) flow/layer_rc.tcl $(ECO1_DIR)/delta.v $(ECO1_DIR)/delta.sdc \
                               $(DELTA_SYNTH_SCRIPT) FORCE
	$(stamp)

$(ECO1_SYNTH): $(ECO1_OUT)/synth/synth.stamp
	@mkdir -p $(dir $@)
	$(SYNTH_RUN) $(TECH_PLATFORM) $(FUNC_SDC) $(dir $@) $(THREADS) - $(ECO1_RTL_FILES) \
	    > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	@head -n 12 $(dir $@)cell_counts.rpt

$(ECO1_DELTA): $(ECO1_OUT)/delta/delta.stamp
	@mkdir -p $(dir $@)
	$(DELTA_SYNTH_RUN) $(TECH_PLATFORM) $(ECO1_DIR)/delta.sdc $(dir $@) $(THREADS) $(ECO1_DELTA_TOP) $(ECO1_DIR)/delta.v \
	    > $(dir $@)synth.log 2>&1 || { tail -n 30 $(dir $@)synth.log; exit 1; }
	@grep -h "$(SYNTH_NOTES)" $(dir $@)synth.log || true

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO starts from the release's final database as the flow rebuilds it.
# Its stages write to their own folder and never touch the release's.
ECO1_PNR       := $(ECO1_OUT)/pnr
ECO1_DELTA_TCL := $(ECO1_OUT)/delta/delta_cells.tcl
ECO1_FINAL_DEF := $(ECO1_PNR)/$(TOP).final.def
ECO1_FINAL_GDS := $(ECO1_PNR)/$(TOP).gds
ECO1_HELD      := $(ECO1_PNR)/eco1_held_cells.txt
ECO1_ENV        = PNR_OUT=$(ECO1_PNR) ECO_START_ODB=$(PNR_OUT)/$(TOP).final.odb \
                  ECO_START_CHAINS=$(PNR_OUT)/scan_chains.txt ECO_DELTA_TCL=$(ECO1_DELTA_TCL)

# A check that reads another folder's finished layout sets PNR_READ_ONLY,
# so that no stage is rebuilt there.
ifndef PNR_READ_ONLY

$(ECO1_DELTA_TCL): $(ECO1_DELTA) flow/eco_netlist.py
	python3 flow/eco_netlist.py $(ECO1_DELTA) $@

$(ECO1_PNR)/eco1.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/eco1.tcl flow/scan.tcl $(ECO1_DELTA_TCL) \
                        $(PNR_SDC) $(PNR_SHIFT_SDC) $(FINAL_DEF) FORCE
	$(stamp)

$(ECO1_PNR)/repair.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/route_repair.tcl $(ECO1_PNR)/eco1.stamp FORCE
	$(stamp)

$(ECO1_PNR)/finish.stamp: $(BACKEND_COMMON) flow/finish.tcl flow/merge_gds.py $(ECO1_PNR)/repair.stamp FORCE
	$(stamp)

$(ECO1_PNR)/5_route.odb: $(ECO1_PNR)/eco1.stamp
	@mkdir -p $(ECO1_PNR)/logs
	$(ECO1_ENV) $(PNR_RUN) flow/eco1.tcl 2>&1 | tee $(ECO1_PNR)/logs/5_eco1.log
	@test -f $@

$(ECO1_PNR)/5_repair.odb: $(ECO1_PNR)/repair.stamp $(ECO1_PNR)/5_route.odb
	PNR_OUT=$(ECO1_PNR) REPAIR_HELD_CELLS=$(ECO1_HELD) $(PNR_RUN) flow/route_repair.tcl 2>&1 | tee $(ECO1_PNR)/logs/5_repair.log
	@test -f $@

$(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS) &: $(ECO1_PNR)/finish.stamp $(ECO1_PNR)/5_repair.odb
	PNR_OUT=$(ECO1_PNR) $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(ECO1_PNR)/logs/6_finish.log
	@test -f $(ECO1_FINAL_DEF) && test -f $(ECO1_FINAL_GDS)

endif

.PHONY: eco1 eco1-layout
eco1: eco1-src
	@$(MAKE) --no-print-directory eco1-synth eco1-layout

eco1-layout: $(ECO1_FINAL_DEF)

# ----------------------------------------------------------------------------
# Sign-off and the project's checks on the ECO layout
# ----------------------------------------------------------------------------

ECO1_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-eco1

# The checks that read a layout run on the ECO's folder, read-only, so that
# no stage of the release or the ECO is rebuilt there.
ECO1_LAYOUT_MAKE = $(MAKE) --no-print-directory PNR_OUT=$(ECO1_PNR) PNR_READ_ONLY=1

.PHONY: eco1-check-routed eco1-scan-sim eco1-xcheck eco1-views
# The ECO keeps the release's floorplan
eco1-check-routed:
	CHECK_FLOORPLAN_DEF=$(PNR_OUT)/1_floorplan.def $(ECO1_LAYOUT_MAKE) check-routed

eco1-scan-sim:
	$(ECO1_LAYOUT_MAKE) scan-sim-bad scan-sim SCAN_NETLIST=$(ECO1_PNR)/$(TOP).final.v \
	    SCAN_CHAINS=$(ECO1_PNR)/scan_chains.txt SCAN_OUT=$(ECO1_OUT)/scan

eco1-xcheck: eco1-src
	$(MAKE) --no-print-directory xcheck BENCH_DESIGN=$(ECO1_DESIGN) BENCH_OUT=$(ECO1_OUT)/bench

# The abstract must equal the release's, since pins and blockages are frozen
eco1-views:
	$(ECO1_LAYOUT_MAKE) views VIEW_DIR=$(ECO1_OUT)/views VIEW_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef
	cmp $(ECO1_OUT)/views/$(TOP).lef $(VIEW_DIR)/$(TOP).lef
	@echo "eco1-views: abstract equal to the release's"

# The ECO netlist against the patched RTL, in two proofs: the patched RTL
# against its own synthesis, guided by that run's hints as in CI, and that
# netlist against the ECO's routed netlist. A single proof from the RTL to
# the routed netlist found no register relation within 30 minutes, since
# the hints of either synthesis describe another netlist. The release's
# synthesized netlist against the ECO's must fail as not equivalent, searched
# from both resets: with registers free the proof could end undecided.
ECO1_EQ_BAD_RESET := rst_n 0 hresetn 0

.PHONY: eco1-eq
eco1-eq: eco1-synth
	$(EQ_RUN) $(TECH_PLATFORM) $(ECO1_OUT)/eq_synth $(ECO1_SYNTH) $(ECO1_OUT)/synth/hints \
	    $(THREADS) $(EQ_WALL_S) - $(ECO1_RTL_FILES)
	$(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(ECO1_OUT)/eq_layout $(ECO1_SYNTH) $(ECO1_FINAL_DEF:.def=.v) \
	    $(THREADS) $(EQ_WALL_S)
	@code=0; \
	 EQ_RESET="$(ECO1_EQ_BAD_RESET)" $(EQ_NETLISTS_RUN) $(TECH_PLATFORM) $(ECO1_OUT)/eq_bad $(SYNTH_NETLIST) \
	     $(ECO1_FINAL_DEF:.def=.v) $(THREADS) $(EQ_WALL_S) > $(ECO1_OUT)/eq_bad.log 2>&1 || code=$$?; \
	 tail -n 1 $(ECO1_OUT)/eq_bad.log; \
	 test $$code -eq 1 && grep -q "^eq_netlists: .*exit 1 " $(ECO1_OUT)/eq_bad.log \
	     || { echo "eco1-eq: the release netlist was not found different (exit $$code)"; exit 1; }
	@echo "eco1-eq: PASS"

# The repair stage acting once: the ECO's routed database, copied, with the
# hold margin raised above its worst endpoint and no cell held, must gain
# cells and hold slack.
ECO1_DEMO          := $(ECO1_OUT)/repair_demo
ECO1_DEMO_HOLD_PS  ?= 14

.PHONY: eco1-repair-demo
eco1-repair-demo:
	rm -rf $(ECO1_DEMO) && mkdir -p $(ECO1_DEMO)/logs
	cp $(ECO1_PNR)/5_route.odb $(ECO1_PNR)/5_route.def $(ECO1_DEMO)/
	PNR_OUT=$(ECO1_DEMO) REPAIR_HOLD_MARGIN=$(ECO1_DEMO_HOLD_PS) \
	    $(PNR_RUN) flow/route_repair.tcl > $(ECO1_DEMO)/logs/5_repair.log 2>&1
	@cat $(ECO1_DEMO)/reports/route_repair.txt
	@grep -q "^action  [1-9][0-9]* cells added" $(ECO1_DEMO)/reports/route_repair.txt \
	    || { echo "eco1-repair-demo: the stage added no cell"; exit 1; }
	@awk '/^before/{before=$$6} /^after/{after=$$6} END{exit !(after > before)}' $(ECO1_DEMO)/reports/route_repair.txt \
	    || { echo "eco1-repair-demo: hold slack did not improve"; exit 1; }
	@echo "eco1-repair-demo: PASS"

# The count's per-port mark against an independent "has parked" flag, over
# the patched core port with every input free. The good task must end in a
# k-induction proof, and a wrong reference must fail with a trace.
ECO1_MARK_OUT := $(ECO1_OUT)/mark_proof
ECO1_MARK_SBY := tests/cases/eco1_mark/mark_proof.sby

.PHONY: eco1-mark-proof
eco1-mark-proof: eco1-src
	@mkdir -p $(ECO1_MARK_OUT)
	@for task in good wrong; do \
	     code=0; \
	     timeout $(FORMAL_LIMIT) sby -f -d $(ECO1_MARK_OUT)/$$task $(ECO1_MARK_SBY) $$task \
	         > $(ECO1_MARK_OUT)/$$task.log 2>&1 < /dev/null || code=$$?; \
	     echo $$code > $(ECO1_MARK_OUT)/$$task.code; \
	     echo "$$task: exit $$code, $$(grep -o 'DONE (.*)' $(ECO1_MARK_OUT)/$$task.log | tail -n 1)"; \
	 done
	@test "$$(cat $(ECO1_MARK_OUT)/good.code)" = 0 && grep -q "successful proof by k-induction" $(ECO1_MARK_OUT)/good.log \
	    || { echo "eco1-mark-proof: the mark was not proved"; exit 1; }
	@test "$$(cat $(ECO1_MARK_OUT)/wrong.code)" = 2 && ls $(ECO1_MARK_OUT)/wrong/engine_0/trace*.vcd > /dev/null 2>&1 \
	    || { echo "eco1-mark-proof: the wrong reference gave no trace"; exit 1; }
	@echo "eco1-mark-proof: PASS"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The ECO's cells in green over the SRAM outlines, everything else hidden
ECO1_PICTURE := doc/img/eco1.png

.PHONY: eco1-picture
eco1-picture:
	@mkdir -p doc/img $(ECO1_PNR)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO1_FINAL_DEF) PICTURE_PNG=$(ECO1_PNR)/eco1_full.png \
	    openroad -gui -no_init -no_splash -threads $(THREADS) -exit flow/eco1_picture.tcl > $(ECO1_PNR)/logs/picture.log 2>&1
	magick $(ECO1_PNR)/eco1_full.png -resize 900x -colors 64 $(ECO1_PICTURE)
	@test -s $(ECO1_PICTURE)
