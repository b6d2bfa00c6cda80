# ============================================================================
# 16k_bench.mk
# 16 KB derivative testbench runs and bad RTL variants
# ============================================================================

DESIGN_16K        := 16k/design.json
DESIGN_16K_512    := 16k/design_512.json
RUNS_16K          := $(SRC_16K)/tb/runs.txt
BENCH_16K_OUT     := build/16k/bench
BENCH_16K_512_OUT := build/16k/bench_512
BAD_16K_OUT       := build/16k/bad
SRAM_16K          := tb/fakeram7_128x64.v tb/asap7_cells.v
SRAM_16K_512      := tb/fakeram_256x64.v tb/asap7_cells.v

# Both configurations run at the derivative's clk period
PERIOD_16K        := +period_ns=$(shell python3 -c "import json; print(json.load(open('$(DESIGN_16K)'))['clocks'][0]['period_ns'])")

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

# The same bench and sources at 256 lines (naknek_spm_16k) and at 512 lines
# (naknek_spm at its default), chosen by the define in each design file
.PHONY: 16k-bench 16k-bench-512
16k-bench: 16k-src
	$(MAKE) --no-print-directory bench GRADE=16k BENCH_DESIGN=$(DESIGN_16K) BENCH_RUNS=$(RUNS_16K) \
	    BENCH_OUT=$(BENCH_16K_OUT) BENCH_PERIOD=$(PERIOD_16K) BENCH_SRAM="$(SRAM_16K)"

16k-bench-512: 16k-src
	$(MAKE) --no-print-directory bench GRADE=16k BENCH_DESIGN=$(DESIGN_16K_512) BENCH_RUNS=$(RUNS_16K) \
	    BENCH_OUT=$(BENCH_16K_512_OUT) BENCH_PERIOD=$(PERIOD_16K) BENCH_SRAM="$(SRAM_16K_512)"

# ----------------------------------------------------------------------------
# Bad variants
# ----------------------------------------------------------------------------

# Entries as in FAST_BAD, each a patch tests/cases/16k_NAME.patch on the
# patched sources. Each must be caught by a line range check's own message.
BAD_16K := \
    drop_top_bit:+test=errors:line~range:~OPEN~of~tag \
    line_count_512:+test=errors:line~range:~LINE_COUNT

.PHONY: 16k-bench-bad
16k-bench-bad: 16k-src
	@rm -f $(BAD_16K_OUT)/results.txt
	@mkdir -p $(BAD_16K_OUT)
	@for entry in $(BAD_16K); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     runs=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(BAD_16K_OUT)/$$name; \
	     rm -rf $$dir; mkdir -p $$dir; \
	     cp -r $(SRC_16K) $$dir/src; \
	     patch -p1 -s -d $$dir/src < tests/cases/16k_$$name.patch \
	         || { echo "16k-bench-bad: 16k_$$name.patch does not apply"; exit 1; }; \
	     sed "s#$(SRC_16K)#$$dir/src#g" $(DESIGN_16K) > $$dir/design.json; \
	     echo "$$runs" | tr '/' '\n' | tr '~' ' ' > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench GRADE=16k BENCH_DESIGN=$$dir/design.json BENCH_RUNS=$$dir/runs.txt \
	         BENCH_OUT=$$dir/bench BENCH_PERIOD=$(PERIOD_16K) BENCH_SRAM="$(SRAM_16K)" \
	         > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL:.*$$message" $$dir/bench/runs/*.log > $$dir/caught.txt; then \
	         verdict=OTHER; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(BAD_16K_OUT)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(BAD_16K_OUT)/results.txt
