# ============================================================================
# fast_bench.mk
# 1.0 GHz grade testbench runs and bad RTL variants
# ============================================================================

FAST_DESIGN    := fast/design.json
FAST_RUNS      := $(FAST_SRC)/tb/runs.txt
FAST_BENCH_OUT := build/fast/bench
FAST_BAD_OUT   := build/fast/bad

# Every run takes the grade's clk period from its design file, in place of
# the base grade's default.
FAST_PERIOD    := +period_ns=$(shell python3 -c "import json; print(json.load(open('$(FAST_DESIGN)'))['clocks'][0]['period_ns'])")

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

# The targets are named like the fast-% forms of the grade file and take
# their place, so they make the sources themselves.
.PHONY: fast-bench fast-bench-sim
fast-bench: fast-src
	$(MAKE) --no-print-directory bench GRADE=fast BENCH_DESIGN=$(FAST_DESIGN) BENCH_RUNS=$(FAST_RUNS) \
	    BENCH_OUT=$(FAST_BENCH_OUT) BENCH_PERIOD=$(FAST_PERIOD)

fast-bench-sim: fast-src
	$(MAKE) --no-print-directory bench-sim GRADE=fast BENCH_DESIGN=$(FAST_DESIGN) BENCH_RUNS=$(FAST_RUNS) \
	    BENCH_OUT=$(FAST_BENCH_OUT) BENCH_PERIOD=$(FAST_PERIOD)

# ----------------------------------------------------------------------------
# Bad variants
# ----------------------------------------------------------------------------

# Entries as in ECO1_BAD. Each variant must be caught by the idle drain
# check's own message, so that no earlier check stands in for it.
FAST_BAD := \
    drain_first:+test=idle_drain:idle~drain:~core0~load \
    drain_first_miss:+test=idle_drain:idle~drain:~core0~load

.PHONY: fast-bench-bad
fast-bench-bad: fast-src
	@rm -f $(FAST_BAD_OUT)/results.txt
	@mkdir -p $(FAST_BAD_OUT)
	@for entry in $(FAST_BAD); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     runs=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(FAST_BAD_OUT)/$$name; \
	     rm -rf $$dir; mkdir -p $$dir; \
	     cp -r $(FAST_SRC) $$dir/src; \
	     patch -p1 -s -d $$dir/src < tests/cases/fast_$$name.patch \
	         || { echo "fast-bench-bad: fast_$$name.patch does not apply"; exit 1; }; \
	     sed "s#$(FAST_SRC)#$$dir/src#g" $(FAST_DESIGN) > $$dir/design.json; \
	     echo "$$runs" | tr '/' '\n' | tr '~' ' ' > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench GRADE=fast BENCH_DESIGN=$$dir/design.json BENCH_RUNS=$$dir/runs.txt \
	         BENCH_OUT=$$dir/bench BENCH_PERIOD=$(FAST_PERIOD) > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL:.*$$message" $$dir/bench/runs/*.log > $$dir/caught.txt; then \
	         verdict=OTHER; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(FAST_BAD_OUT)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(FAST_BAD_OUT)/results.txt
