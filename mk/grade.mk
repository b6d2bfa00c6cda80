# ============================================================================
# grade.mk
# Speed grade of a build and its settings files
# ============================================================================

# GRADE=base builds releases 1.0 to 1.2 (850 MHz) in build/, GRADE=fast the
# 1.0 GHz grade in build/fast and GRADE=16k the 16 KB derivative
# naknek_spm_16k in build/16k. Every setting of the fast grade and of the
# derivative is in its own files, which each stage reads, so the base grade's
# stages see none of it.
ifeq ($(GRADE),base)
MACRO_NAME     := fakeram_256x64
BUILD          := build
DESIGN_JSON    := design.json
SDC_STEM       := $(TOP)
FLOW_SETTINGS  :=
LAYER_RC_FILE  := flow/layer_rc.tcl
MARGINS_FILE   := flow/pnr_setup.tcl
SIGNOFF_CONFIG := signoff/$(TOP).toml
PIN_TABLE      :=
else ifeq ($(GRADE),fast)
MACRO_NAME     := fakeram_256x64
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
else ifeq ($(GRADE),16k)
MACRO_NAME     := fakeram7_128x64
TOP            := naknek_spm_16k
BUILD          := build/16k
DESIGN_JSON    := 16k/design.json
SDC_STEM       := $(TOP)
FLOW_SETTINGS  := 16k/settings.tcl
LAYER_RC_FILE  := 16k/layer_rc.tcl
MARGINS_FILE   := 16k/settings.tcl
PIN_TABLE      :=
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    ?= build/16k/signoff/$(TOP)
BENCH_DESIGN   ?= $(DESIGN_JSON)
BENCH_RUNS     ?= build/16k/src/tb/runs.txt
BENCH_SRAM     ?= tb/fakeram7_128x64.v tb/asap7_cells.v
SCAN_SRAM      ?= tb/fakeram7_128x64.v
ROUTED_PICTURE ?= doc/img/16k_routed.png
DRC_WINDOWS    := 260
else
$(error GRADE must be base, fast or 16k, not $(GRADE))
endif

# ----------------------------------------------------------------------------
# Revision 4
# ----------------------------------------------------------------------------

# REVISION=4 builds revision 4 of the grade's configuration from its own
# design file, with the grade's settings, in build/rev4/GRADE. The grade's
# released build above is left as it is.
REVISION ?= released
RC_FIT_WEIGHT    := relative
SETTINGS_SOURCED :=
ifeq ($(REVISION),4)
REV4_NAME      := $(SDC_STEM)
BUILD          := build/rev4/$(GRADE)
DESIGN_JSON    := rev4/design$(if $(filter base,$(GRADE)),,_$(GRADE)).json
SIGNOFF_CONFIG := signoff/$(REV4_NAME)_rev4.toml
SIGNOFF_OUT    := $(BUILD)/signoff/$(REV4_NAME)-rev4
BENCH_DESIGN   := $(DESIGN_JSON)
BENCH_RUNS     := build/rev4/src/tb/runs.txt
BENCH_PERIOD   := +period_ns=$(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
ROUTED_PICTURE := doc/img/rev4_$(GRADE)_routed.png
# The 32 KB site's two configurations take release 1.0's pin table and a
# wire table and margins of their own revision 4 layout. The fast grade's
# file reads the grade's settings first, so its stages depend on both.
ifeq ($(GRADE),base)
FLOW_SETTINGS  := rev4/settings_base.tcl
MARGINS_FILE   := rev4/settings_base.tcl
LAYER_RC_FILE  := rev4/layer_rc_base.tcl
PIN_TABLE      := fast/pins.tcl
RC_FIT_WEIGHT  := sqrt
else ifeq ($(GRADE),fast)
FLOW_SETTINGS  := rev4/settings_fast.tcl
SETTINGS_SOURCED := fast/settings.tcl
MARGINS_FILE   := rev4/settings_fast.tcl
LAYER_RC_FILE  := rev4/layer_rc_fast.tcl
RC_FIT_WEIGHT  := sqrt
endif
else ifneq ($(REVISION),released)
$(error REVISION must be released or 4, not $(REVISION))
endif

# Sign-off name of the configuration, as signoff/pending keys it
CONFIG_NAME := $(if $(filter 4,$(REVISION)),$(REV4_NAME)-rev4,$(SDC_STEM))

export FLOW_SETTINGS
export DESIGN_TOP := $(TOP)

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

# ----------------------------------------------------------------------------
# 16 KB derivative sources
# ----------------------------------------------------------------------------

# Revision 3 is a patch on revision 2, and its bench is the fast grade's
# bench with the line-count patch on top. Each call patches its own scratch
# copy, so that CI's parallel chains can make the sources at once.
SRC_16K     := build/16k/src
PATCHES_16K := $(FAST_PATCHES) 16k/rtl.patch 16k/tb.patch

.PHONY: 16k-src
16k-src:
	@tmp=$(SRC_16K).new.$$$$; \
	 rm -rf $$tmp; \
	 mkdir -p $$tmp $(SRC_16K); \
	 cp -r rtl tb model $$tmp/; \
	 for patch in $(PATCHES_16K); do \
	     test -f $$patch || { echo "16k-src: missing $$patch"; rm -rf $$tmp; exit 1; }; \
	     patch -p1 -s -d $$tmp < $$patch || { echo "16k-src: $$patch does not apply"; rm -rf $$tmp; exit 1; }; \
	 done; \
	 find $$tmp -name '*.orig' -delete; \
	 rsync -rc --delete $$tmp/ $(SRC_16K)/; \
	 rm -rf $$tmp
	@echo "16k-src: $(SRC_16K) patched"

# The base grade's exported layout paths and constraints are dropped, so
# that the derivative's defaults apply.
16k-%: 16k-src
	@env -u PNR_OUT -u PNR_NETLIST -u PNR_SDC -u PNR_SHIFT_SDC -u PNR_PLATFORM -u VIEW_SPEF $(MAKE) --no-print-directory GRADE=16k $*
