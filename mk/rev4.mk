# ============================================================================
# rev4.mk
# Revision 4 sources and testbench runs
# ============================================================================

# Revision 4 is a patch on revision 3, and its bench a patch on the
# derivative's bench. One copy serves the 32 KB block and the fast grade at
# 512 lines and the derivative at 256, chosen by each design file. The
# derivative's top level stands in a folder of its own, so that a tool
# that searches the RTL folder for the bench's modules finds it only for
# the derivative, whose design file names it.
REV4_SRC         := build/rev4/src
REV4_PATCHES     := $(PATCHES_16K) rev4/rtl.patch rev4/tb.patch
REV4_RUNS        := $(REV4_SRC)/tb/runs.txt
REV4_DESIGN      := rev4/design.json
REV4_DESIGN_FAST := rev4/design_fast.json
REV4_DESIGN_16K  := rev4/design_16k.json

# Each call patches its own scratch copy and copies it over by content, so
# that parallel chains can make the sources at once.
.PHONY: rev4-src
rev4-src:
	@tmp=$(REV4_SRC).new.$$$$; \
	 rm -rf $$tmp; \
	 mkdir -p $$tmp $(REV4_SRC); \
	 cp -r rtl tb model $$tmp/; \
	 for patch in $(REV4_PATCHES); do \
	     test -f $$patch || { echo "rev4-src: missing $$patch"; rm -rf $$tmp; exit 1; }; \
	     patch -p1 -s -d $$tmp < $$patch || { echo "rev4-src: $$patch does not apply"; rm -rf $$tmp; exit 1; }; \
	 done; \
	 find $$tmp -name '*.orig' -delete; \
	 mkdir -p $$tmp/rtl_16k; \
	 mv $$tmp/rtl/naknek_spm_16k.v $$tmp/rtl_16k/; \
	 rsync -rc --delete $$tmp/ $(REV4_SRC)/; \
	 rm -rf $$tmp
	@echo "rev4-src: $(REV4_SRC) patched"

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Each configuration's runs at its own clk period
design_period = +period_ns=$(shell python3 -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")

.PHONY: rev4-bench rev4-fast-bench rev4-16k-bench rev4-benches
rev4-bench: rev4-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(REV4_DESIGN) BENCH_RUNS=$(REV4_RUNS) \
	    BENCH_OUT=build/rev4/bench BENCH_PERIOD=$(call design_period,$(REV4_DESIGN)) \
	    BENCH_SRAM="tb/fakeram_256x64.v tb/asap7_cells.v"

rev4-fast-bench: rev4-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(REV4_DESIGN_FAST) BENCH_RUNS=$(REV4_RUNS) \
	    BENCH_OUT=build/rev4/bench_fast BENCH_PERIOD=$(call design_period,$(REV4_DESIGN_FAST)) \
	    BENCH_SRAM="tb/fakeram_256x64.v tb/asap7_cells.v"

rev4-16k-bench: rev4-src
	$(MAKE) --no-print-directory bench BENCH_DESIGN=$(REV4_DESIGN_16K) BENCH_RUNS=$(REV4_RUNS) \
	    BENCH_OUT=build/rev4/bench_16k BENCH_PERIOD=$(call design_period,$(REV4_DESIGN_16K)) \
	    BENCH_SRAM="tb/fakeram7_128x64.v tb/asap7_cells.v"

rev4-benches: rev4-bench rev4-fast-bench rev4-16k-bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# make rev4-TARGET, rev4-fast-TARGET and rev4-16k-TARGET run any target for
# revision 4 of the 32 KB block, the fast grade and the derivative, on
# freshly patched sources. The released builds' exported paths are dropped.
REV4_ENV := env -u PNR_OUT -u PNR_NETLIST -u PNR_SDC -u PNR_SHIFT_SDC -u PNR_PLATFORM -u VIEW_SPEF

rev4-fast-%: rev4-src
	@$(REV4_ENV) $(MAKE) --no-print-directory REVISION=4 GRADE=fast $*

rev4-16k-%: rev4-src
	@$(REV4_ENV) $(MAKE) --no-print-directory REVISION=4 GRADE=16k $*

rev4-%: rev4-src
	@$(REV4_ENV) $(MAKE) --no-print-directory REVISION=4 GRADE=base $*
