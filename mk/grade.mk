# ============================================================================
# grade.mk
# Speed grade of a build and its settings files
# ============================================================================

# GRADE=base builds releases 1.0 to 1.2 (850 MHz) in build/, GRADE=fast the
# 1.0 GHz grade in build/fast. Every setting of the fast grade is in its own
# files, which each stage reads, so the base grade's stages see none of it.
ifeq ($(GRADE),base)
BUILD          := build
DESIGN_JSON    := design.json
SDC_STEM       := $(TOP)
FLOW_SETTINGS  :=
LAYER_RC_FILE  := flow/layer_rc.tcl
MARGINS_FILE   := flow/pnr_setup.tcl
SIGNOFF_CONFIG := signoff/$(TOP).toml
PIN_TABLE      :=
else ifeq ($(GRADE),fast)
BUILD          := build/fast
DESIGN_JSON    := fast/design.json
SDC_STEM       := $(TOP)_fast
FLOW_SETTINGS  := fast/settings.tcl
LAYER_RC_FILE  := fast/layer_rc.tcl
MARGINS_FILE   := fast/settings.tcl
PIN_TABLE      := fast/pins.tcl
SIGNOFF_CONFIG := signoff/$(TOP)_fast.toml
SIGNOFF_OUT    ?= build/fast/signoff/$(TOP)_fast
BENCH_DESIGN   ?= $(DESIGN_JSON)
BENCH_RUNS     ?= build/fast/src/tb/runs.txt
BENCH_PERIOD   ?= +period_ns=1.0
ROUTED_PICTURE ?= doc/img/fast_routed.png
else
$(error GRADE must be base or fast, not $(GRADE))
endif

export FLOW_SETTINGS

# ----------------------------------------------------------------------------
# Fast grade sources
# ----------------------------------------------------------------------------

# Revision 2's RTL with the erratum's bench patch and the fast grade's own
# bench additions, patched in a scratch folder and copied over by content
FAST_SRC     := build/fast/src
FAST_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco2/tb.patch fast/tb.patch

.PHONY: fast-src
fast-src:
	@rm -rf $(FAST_SRC).new
	@mkdir -p $(FAST_SRC).new $(FAST_SRC)
	@cp -r rtl tb model $(FAST_SRC).new/
	@for patch in $(FAST_PATCHES); do \
	     test -f $$patch || { echo "fast-src: missing $$patch"; exit 1; }; \
	     patch -p1 -s -d $(FAST_SRC).new < $$patch || { echo "fast-src: $$patch does not apply"; exit 1; }; \
	 done
	@find $(FAST_SRC).new -name '*.orig' -delete
	@rsync -rc --delete $(FAST_SRC).new/ $(FAST_SRC)/
	@rm -rf $(FAST_SRC).new
	@echo "fast-src: $(FAST_SRC) patched"

# make fast-TARGET is make TARGET GRADE=fast, on freshly patched sources.
# The base grade's exported layout paths are dropped, so that the fast
# grade's defaults apply.
fast-%: fast-src
	@env -u PNR_OUT -u PNR_NETLIST -u PNR_SDC -u PNR_PLATFORM $(MAKE) --no-print-directory GRADE=fast $*
