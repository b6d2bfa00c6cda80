# ============================================================================
# eco2_bench.mk
# ECO 2 testbench sources, runs and bad RTL variants
# ============================================================================

ECO2_OUT       := $(BUILD)/eco2
ECO2_SRC       := $(ECO2_OUT)/src
ECO2_PATCHES   := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco2/tb.patch
ECO2_DESIGN    := eco/eco2/design.json
ECO2_RUNS      := $(ECO2_SRC)/tb/runs.txt
ECO2_BENCH_OUT := $(ECO2_OUT)/bench
ECO2_BAD_OUT   := $(ECO2_OUT)/bad

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Revision 2's RTL with its bench and the bench patch of the erratum, made
# the same way as the revision 2 sources
.PHONY: eco2-src
eco2-src:
	@rm -rf $(ECO2_OUT)/src.new
	@mkdir -p $(ECO2_OUT)/src.new $(ECO2_SRC)
	@cp -r rtl tb model $(ECO2_OUT)/src.new/
	@for patch in $(ECO2_PATCHES); do \
	     test -f $$patch || { echo "eco2-src: missing $$patch"; exit 1; }; \
	     patch -p1 -s -d $(ECO2_OUT)/src.new < $$patch || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	 done
	@find $(ECO2_OUT)/src.new -name '*.orig' -delete
	@rsync -rc --delete $(ECO2_OUT)/src.new/ $(ECO2_SRC)/
	@rm -rf $(ECO2_OUT)/src.new
	@echo "eco2-src: $(ECO2_SRC) patched"

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

.PHONY: eco2-bench eco2-bench-sim
eco2-bench: eco2-src
	$(MAKE) bench BENCH_DESIGN=$(ECO2_DESIGN) BENCH_RUNS=$(ECO2_RUNS) BENCH_OUT=$(ECO2_BENCH_OUT)

eco2-bench-sim: eco2-src
	$(MAKE) bench-sim BENCH_DESIGN=$(ECO2_DESIGN) BENCH_RUNS=$(ECO2_RUNS) BENCH_OUT=$(ECO2_BENCH_OUT)

# ----------------------------------------------------------------------------
# Bad variants
# ----------------------------------------------------------------------------

# Entries as in ECO1_BAD. Both variants must be caught by the OPEN race
# check's own message, so that no earlier check stands in for it.
ECO2_BAD := \
    overlap_lag:+test=fill:OPEN~race:~tag~24~served \
    closing_free:+test=fill:OPEN~race:~tag~24~served

.PHONY: eco2-bench-bad
eco2-bench-bad: eco2-src
	@rm -f $(ECO2_BAD_OUT)/results.txt
	@mkdir -p $(ECO2_BAD_OUT)
	@for entry in $(ECO2_BAD); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     runs=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(ECO2_BAD_OUT)/$$name; \
	     rm -rf $$dir; mkdir -p $$dir; \
	     cp -r $(ECO2_SRC) $$dir/src; \
	     patch -p1 -s -d $$dir/src < tests/cases/eco2_$$name.patch \
	         || { echo "eco2-bench-bad: eco2_$$name.patch does not apply"; exit 1; }; \
	     sed "s#build/eco2/src#$$dir/src#g" $(ECO2_DESIGN) > $$dir/design.json; \
	     echo "$$runs" | tr '/' '\n' | tr '~' ' ' > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench BENCH_DESIGN=$$dir/design.json BENCH_RUNS=$$dir/runs.txt \
	         BENCH_OUT=$$dir/bench > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL:.*$$message" $$dir/bench/runs/*.log > $$dir/caught.txt; then \
	         verdict=OTHER; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(ECO2_BAD_OUT)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(ECO2_BAD_OUT)/results.txt
