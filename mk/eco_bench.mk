# ============================================================================
# eco_bench.mk
# ECO 1 testbench runs and bad RTL variants
# ============================================================================

ECO1_BENCH_OUT := $(BUILD)/eco1/bench
ECO1_BAD_OUT   := $(BUILD)/eco1/bad
ECO1_RUNS      := $(BUILD)/eco1/src/tb/runs.txt

# ----------------------------------------------------------------------------
# Patched bench
# ----------------------------------------------------------------------------

.PHONY: eco1-bench eco1-bench-sim
eco1-bench: eco1-src
	$(MAKE) bench BENCH_DESIGN=eco/eco1/design.json BENCH_RUNS=$(ECO1_RUNS) BENCH_OUT=$(ECO1_BENCH_OUT)

eco1-bench-sim: eco1-src
	$(MAKE) bench-sim BENCH_DESIGN=eco/eco1/design.json BENCH_RUNS=$(ECO1_RUNS) BENCH_OUT=$(ECO1_BENCH_OUT)

# ----------------------------------------------------------------------------
# Bad variants
# ----------------------------------------------------------------------------

# Each entry is name:runs:message. Runs are separated by '/', and spaces in
# runs and messages by '~'. A variant passes only when one of its runs fails with
# the message on its BENCH FAIL line.
ECO1_BAD := \
    one_park_a_cycle:+test=fill:PARK_COUNT \
    port3_lost:+test=fill:PARK_COUNT \
    wraps:+test=fill:PARK_COUNT \
    write_wraps:+test=fill:PARK_COUNT \
    write_ignored:+test=fill:PARK_COUNT \
    upper_bits:+test=fill:PARK_COUNT \
    no_reset:+test=fill:PARK_COUNT \
    replay_counted:+test=fill:PARK_COUNT \
    old_version:+test=workload/+test=random~+seed=1:ID~register~reads

.PHONY: eco1-bench-bad
eco1-bench-bad: eco1-src
	@rm -f $(ECO1_BAD_OUT)/results.txt
	@mkdir -p $(ECO1_BAD_OUT)
	@for entry in $(ECO1_BAD); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     runs=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(ECO1_BAD_OUT)/$$name; \
	     rm -rf $$dir; mkdir -p $$dir; \
	     cp -r $(BUILD)/eco1/src $$dir/src; \
	     patch -p1 -s -d $$dir/src < tests/cases/eco1_$$name.patch \
	         || { echo "eco1-bench-bad: eco1_$$name.patch does not apply"; exit 1; }; \
	     sed "s#build/eco1/src#$$dir/src#g" eco/eco1/design.json > $$dir/design.json; \
	     echo "$$runs" | tr '/' '\n' | tr '~' ' ' > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench BENCH_DESIGN=$$dir/design.json BENCH_RUNS=$$dir/runs.txt \
	         BENCH_OUT=$$dir/bench > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL:.*$$message" $$dir/bench/runs/*.log > $$dir/caught.txt; then \
	         verdict=OTHER; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(ECO1_BAD_OUT)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(ECO1_BAD_OUT)/results.txt
