# ============================================================================
# backend.mk
# Clock tree, routing, final views and the sign-off run
# ============================================================================

# This file is read before pnr.mk, so the names that targets use are set here
# with the same defaults.
PNR_OUT          ?= $(BUILD)/pnr
PNR_SDC          ?= constraints/$(SDC_STEM).func.sdc
PNR_SHIFT_SDC    ?= constraints/$(TOP).shift.sdc
BACKEND_LOGS     := $(PNR_OUT)/logs
BACKEND_COMMON   := flow/pnr_setup.tcl flow/path_classes.tcl flow/sram_hold.tcl $(BUILD)/tech/platform.tcl $(LAYER_RC_FILE) $(FLOW_SETTINGS) $(SETTINGS_SOURCED)
ROUTE_THREADS    ?= 8
SIGNOFF_THREADS  ?= 8
SIGNOFF_OUT      ?= $(BUILD)/signoff/$(TOP)
SIGNOFF_FLAGS    ?=

FINAL_DEF        := $(PNR_OUT)/$(TOP).final.def
FINAL_GDS        := $(PNR_OUT)/$(TOP).gds
ROUTED_PICTURE   ?= doc/img/routed.png

# The router's own options for the tree and routing, kept with the tools
PNR_HOOKS        ?= tools/backend_hooks.tcl

export ROUTE_THREADS PNR_HOOKS PNR_SHIFT_SDC

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A check that reads another folder's finished layout sets PNR_READ_ONLY,
# so that no stage is rebuilt there.
ifndef PNR_READ_ONLY

$(PNR_OUT)/cts.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/cts.tcl flow/scan.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_OUT)/place.stamp FORCE
	$(stamp)

$(PNR_OUT)/route.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/route.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_OUT)/cts.stamp FORCE
	$(stamp)

$(PNR_OUT)/repair.stamp: $(BACKEND_COMMON) $(PNR_HOOKS) flow/route_repair.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) $(PNR_OUT)/route.stamp FORCE
	$(stamp)

$(PNR_OUT)/finish.stamp: $(BACKEND_COMMON) flow/finish.tcl flow/merge_gds.py $(PNR_OUT)/repair.stamp FORCE
	$(stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_OUT)/3_cts.odb: $(PNR_OUT)/cts.stamp $(PNR_OUT)/2_place.odb
	@mkdir -p $(BACKEND_LOGS)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BACKEND_LOGS)/3_cts.log
	@test -f $@

# Global and detailed routing run in one session; 4_groute is written on the way.
$(PNR_OUT)/5_route.odb: $(PNR_OUT)/route.stamp $(PNR_OUT)/3_cts.odb
	@mkdir -p $(BACKEND_LOGS)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(BACKEND_LOGS)/5_route.log
	@test -f $@

# Repair at the routed margins; a block that meets them is kept byte for byte
$(PNR_OUT)/5_repair.odb: $(PNR_OUT)/repair.stamp $(PNR_OUT)/5_route.odb
	@mkdir -p $(BACKEND_LOGS)
	$(PNR_RUN) flow/route_repair.tcl 2>&1 | tee $(BACKEND_LOGS)/5_repair.log
	@test -f $@

$(FINAL_DEF) $(FINAL_GDS) &: $(PNR_OUT)/finish.stamp $(PNR_OUT)/5_repair.odb
	@mkdir -p $(BACKEND_LOGS)
	$(PNR_RUN) flow/finish.tcl 2>&1 | tee $(BACKEND_LOGS)/6_finish.log
	@test -f $(FINAL_DEF) && test -f $(FINAL_GDS)

endif

$(ROUTED_PICTURE): $(FINAL_DEF) flow/routed_picture.tcl
	@mkdir -p doc/img $(BACKEND_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(PNR_OUT)/routed_full.png \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/routed_picture.tcl 2>&1 | tee $(BACKEND_LOGS)/routed_picture.log
	magick $(PNR_OUT)/routed_full.png -resize 900x -colors 64 $@
	@test -s $@ && test $$(stat -c %s $@) -lt 307200

.PHONY: cts route route-repair finish gds
cts: $(PNR_OUT)/3_cts.odb
route: $(PNR_OUT)/5_route.odb
route-repair: $(PNR_OUT)/5_repair.odb
finish: $(FINAL_DEF)
gds: $(FINAL_GDS) $(ROUTED_PICTURE)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every stage from a clean checkout, then the sign-off command and the
# project's own checks, for revision 4 of the 32 KB block, the fast grade
# and the derivative. The views take the sign-off extraction, since the
# router's own reads about 8% more wire capacitance. Releases 1.0 to 1.4,
# their ECOs and their checks are rebuilt by make signoff at commit 20725df,
# the commit of release 1.4.
# One sign-off run at a time, since two exceed the machine's memory. The
# parts of make signoff take the lock in turn; a run alone takes none.
SIGNOFF_LOCK ?=
SIGNOFF_CMD   = $(if $(SIGNOFF_LOCK),flock $(SIGNOFF_LOCK)) signoff run

# ----------------------------------------------------------------------------
# Parts of make signoff
# ----------------------------------------------------------------------------

# The parts run side by side as their inputs allow: the fast grade and the
# derivative beside the base grade, and each ECO's layout as soon as the
# layout before it is built. Every layout stage keeps its pinned thread
# count, so each layout comes out byte for byte as in a serial run. A part
# runs even when one before it failed; it records its result and wall time
# in PARTS_DIR, and make signoff fails at the end if any part failed.
PARTS_DIR := $(BUILD)/signoff/parts
SUBMAKE   := $(MAKE) -j1 -S --no-print-directory

# $(call part,NAME,COMMANDS)
define part
	@mkdir -p $(PARTS_DIR)
	@start=$$(date +%s); status=0; \
	 echo "part $(1): started $$(date +%H:%M:%S)"; \
	 { $(2); } > $(PARTS_DIR)/$(1).log 2>&1 || status=1; \
	 seconds=$$(( $$(date +%s) - start )); \
	 result=$$([ $$status = 0 ] && echo PASS || echo FAIL); \
	 printf '%-18s %-4s %6d s  %s\n' $(1) $$result $$seconds "$$(date -d @$$start +%H:%M:%S)" > $(PARTS_DIR)/$(1).txt; \
	 grep "^signoff: .* failed$$\|^SIGNOFF " $(PARTS_DIR)/$(1).log || true; \
	 cat $(PARTS_DIR)/$(1).txt
endef

# $(call checks,PREFIX,CHECKS,ARGUMENTS): each check in turn, all of them
# even when one fails
checks = status=0; for check in $(2); do \
             $(SUBMAKE) $(1)$$check $(3) || { echo "signoff: $(1)$$check failed"; status=1; }; \
         done; [ $$status = 0 ]

PARTS := rev4-base rev4-fast rev4-16k rev4-released rev4-abstract-pins

.PHONY: signoff $(addprefix part-,$(PARTS))
signoff:
	@rm -rf $(PARTS_DIR)
	@mkdir -p $(PARTS_DIR)
	@$(MAKE) -j -k --no-print-directory SIGNOFF_LOCK=$(abspath $(BUILD)/signoff/run.lock) $(addprefix part-,$(PARTS)) || true
	@echo "signoff: parts, wall time and start"
	@status=0; for name in $(PARTS); do \
	     if [ -f $(PARTS_DIR)/$$name.txt ]; then cat $(PARTS_DIR)/$$name.txt; \
	     else printf '%-18s %-4s\n' $$name "NOT RUN"; status=1; fi; \
	     grep -q " PASS " $(PARTS_DIR)/$$name.txt 2>/dev/null || status=1; \
	 done; exit $$status

# Each configuration's layout, sign-off run and grade checks
part-rev4-base:
	$(call part,rev4-base,$(SUBMAKE) rev4-signoff-grade)

part-rev4-fast:
	$(call part,rev4-fast,$(SUBMAKE) rev4-fast-signoff-grade)

part-rev4-16k:
	$(call part,rev4-16k,$(SUBMAKE) rev4-16k-signoff-grade)

# The bench's new tests on the released RTL, and its bad variants of
# revision 4, each of which must fail
part-rev4-released:
	$(call part,rev4-released,$(SUBMAKE) rev4-bench-released rev4-bench-bad)

# The fast grade's abstract pins against the 32 KB block's, once both
# grades' views are built
part-rev4-abstract-pins: part-rev4-base part-rev4-fast
	$(call part,rev4-abstract-pins,$(SUBMAKE) rev4-fast-check-abstract-pins)

# One grade alone: every stage, the sign-off command and the grade's own
# checks. The base grade's ECOs and their checks are in signoff above.
# The census's SRAM pin case applies only to the grades that put SRAM hold
# on the branches, so the 32 KB block runs the census alone.
GRADE_CENSUS := $(if $(filter base,$(GRADE)),buffer-census,buffer-census-bad)
# The two configurations of the 32 KB site compare their abstract's pins
# with release 1.0's.
GRADE_SITE   := $(if $(filter 16k,$(GRADE)),,check-site-pins)
GRADE_CHECKS := check-floorplan check-routed views $(GRADE_SITE) xcheck scan-sim-bad scan-sim correlate rc-fit $(GRADE_CENSUS) eq-routed

.PHONY: signoff-grade
signoff-grade:
	@$(MAKE) --no-print-directory tech synth place cts route finish gds
	@status=0; \
	 $(SIGNOFF_CMD) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 for check in $(GRADE_CHECKS); do \
	     $(MAKE) --no-print-directory $$check VIEW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef || { echo "signoff: $$check failed"; status=1; }; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# DRC draws
# ----------------------------------------------------------------------------

# The deck judges a sample of windows each run. Each seed draws another
# sample into its own folder, and the windows judged by all draws together
# are counted at the end.
DRC_SEEDS   ?= 1 2 3 4 5 6 7 8
DRC_THREADS ?= 3
DRC_WINDOWS ?= 425

.PHONY: drc-draws
drc-draws: $(FINAL_GDS)
	@status=0; \
	 for seed in $(DRC_SEEDS); do \
	     signoff run signoff/$(TOP).toml --only drc --seed $$seed \
	         --out $(BUILD)/signoff/drc_seed$$seed -j $(DRC_THREADS) || status=1; \
	 done; \
	 python3 flow/drc_draws.py --windows $(DRC_WINDOWS) $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc_seed$(seed)/drc) || status=1; \
	 exit $$status

# ----------------------------------------------------------------------------
# Slack correlation and stage margins
# ----------------------------------------------------------------------------

# Reads the stages' endpoint reports and the sign-off run in SIGNOFF_OUT.
# The script is first run on a good and a bad set of inputs.
CORRELATION_REPORT := $(PNR_OUT)/reports/correlation.txt

.PHONY: correlate correlate-cases
correlate-cases:
	python3 tests/cases/correlate_cases.py

correlate: correlate-cases
	python3 flow/correlate_slack.py --reports $(PNR_OUT)/reports --signoff $(SIGNOFF_OUT) \
	    --margins $(MARGINS_FILE) --layer-rc $(LAYER_RC_FILE) --out $(CORRELATION_REPORT)

# ----------------------------------------------------------------------------
# Routed block checks
# ----------------------------------------------------------------------------

# The floorplan, pin, layer and scan checks again on the final DEF, then the
# Vt cap with the final figures. A copy with four cells in ten made SLVT must
# fail the Vt cap.
SLVT_BAD_ODB := $(PNR_OUT)/check/slvt_swap.odb

.PHONY: check-routed
check-routed: $(FINAL_DEF)
	@mkdir -p $(PNR_OUT)/check
	CHECK_DEF=$(FINAL_DEF) $(PNR_RUN) flow/check_floorplan.tcl 2>&1 | tee $(BACKEND_LOGS)/check_routed.log || true
	python3 flow/open_items.py $(BACKEND_LOGS)/check_routed.log check_floorplan $(CONFIG_NAME)
	SWAP_TARGET=$(SLVT_BAD_ODB) $(PNR_RUN) tests/cases/slvt_swap.tcl > $(BACKEND_LOGS)/slvt_swap.log 2>&1
	@if CHECK_ODB=$(SLVT_BAD_ODB) $(PNR_RUN) flow/check_final.tcl > $(BACKEND_LOGS)/check_final_bad.log 2>&1; then \
	     echo "check_final passed an SLVT share over the cap"; exit 1; \
	 fi
	@grep "^FAIL slvt_share" $(BACKEND_LOGS)/check_final_bad.log
	$(PNR_RUN) flow/check_final.tcl 2>&1 | tee $(BACKEND_LOGS)/check_final.log
	@grep -q "^check_final: PASS" $(BACKEND_LOGS)/check_final.log

# Per-layer R and C fitted to the sign-off extraction in SIGNOFF_OUT, on the
# routed lengths (wire properties) and on the global router's lengths (the
# values that estimates before routing need)
.PHONY: rc-fit
rc-fit:
	LENGTHS_OUT=$(PNR_OUT)/reports/route_wire_lengths.tsv $(PNR_RUN) flow/wire_lengths.tcl > $(BACKEND_LOGS)/wire_lengths.log 2>&1
	python3 flow/fit_layer_rc.py --lengths $(PNR_OUT)/reports/route_wire_lengths.tsv \
	    --spef $(SIGNOFF_OUT)/parasitics/SS.spef --layer-rc $(LAYER_RC_FILE) --out $(PNR_OUT)/reports/rc_fit_routed.txt
	python3 flow/fit_layer_rc.py --lengths $(PNR_OUT)/reports/groute_wire_lengths.txt --weight $(RC_FIT_WEIGHT) \
	    --spef $(SIGNOFF_OUT)/parasitics/SS.spef --layer-rc $(LAYER_RC_FILE) --out $(PNR_OUT)/reports/rc_fit_groute.txt

# A wire table tried on a finished layout before a run takes it: the stage's
# global route is made again from the 4_groute database with RC_TRIAL_TABLE,
# and its endpoints take the place of the stage's in the correlation with
# the layout's own sign-off run. The other stages' reports are the layout's.
RC_TRIAL_TABLE ?= $(LAYER_RC_FILE)
RC_TRIAL_OUT   ?= $(PNR_OUT)/rc_trial

.PHONY: rc-trial
rc-trial:
	@test -f $(RC_TRIAL_TABLE) || { echo "rc-trial: FAIL, no table $(RC_TRIAL_TABLE)"; exit 1; }
	@rm -rf $(RC_TRIAL_OUT) && mkdir -p $(RC_TRIAL_OUT)
	cp $(addprefix $(PNR_OUT)/reports/,place_endpoints_setup.txt cts_endpoints_setup.txt \
	    cts_endpoints_hold.txt route_endpoints_setup.txt route_endpoints_hold.txt) $(RC_TRIAL_OUT)/
	RC_TRIAL_TABLE=$(RC_TRIAL_TABLE) RC_TRIAL_OUT=$(RC_TRIAL_OUT) $(PNR_RUN) flow/rc_trial.tcl > $(RC_TRIAL_OUT)/rc_trial.log 2>&1
	python3 flow/correlate_slack.py --reports $(RC_TRIAL_OUT) --signoff $(SIGNOFF_OUT) \
	    --margins $(MARGINS_FILE) --layer-rc $(RC_TRIAL_TABLE) --out $(RC_TRIAL_OUT)/correlation.txt
