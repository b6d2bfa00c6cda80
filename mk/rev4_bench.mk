# ============================================================================
# rev4_bench.mk
# Revision 4 testbench on the released RTL
# ============================================================================

# The revision 4 bench on revision 3, made by rev4-src in a folder of its
# own and without rev4/rtl.patch. At 512 lines revision 3 is the released
# 32 KB block, and at 256 lines the released derivative. The runs are given
# +revision=3, so that every ID check expects the version that revision 3
# reads.
REV4_RELEASED_DIR     := build/rev4/released
REV4_RELEASED_SRC     := $(REV4_RELEASED_DIR)/src
REV4_RELEASED_PATCHES := $(PATCHES_16K) rev4/tb.patch

# Design files are rewritten only when they change, so that the bench is
# not built again for nothing
.PHONY: rev4-released-src
rev4-released-src:
	@$(MAKE) --no-print-directory rev4-src REV4_SRC=$(REV4_RELEASED_SRC) REV4_PATCHES="$(REV4_RELEASED_PATCHES)"
	@for lines in 512 256; do \
	     design=$(REV4_DESIGN); [ $$lines = 256 ] && design=$(REV4_DESIGN_16K); \
	     sed "s#$(REV4_SRC)/#$(REV4_RELEASED_SRC)/#g" $$design > $(REV4_RELEASED_DIR)/design_$$lines.new; \
	     cmp -s $(REV4_RELEASED_DIR)/design_$$lines.new $(REV4_RELEASED_DIR)/design_$$lines.json \
	         || mv $(REV4_RELEASED_DIR)/design_$$lines.new $(REV4_RELEASED_DIR)/design_$$lines.json; \
	     rm -f $(REV4_RELEASED_DIR)/design_$$lines.new; \
	 done

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Entries NAME:LINES:RUN:MESSAGE, with ~ for a space. Each run must fail
# with BENCH FAIL and the message at the head of its reason, which is the
# name of the new case.
REV4_RELEASED := \
    first_transfer_512:512:+test=resets:first~transfer~after~hresetn:~read~of~ID \
    testmode_512:512:+test=testmode:test~mode,~ \
    aging_512:512:+test=fill:fill~stream~aging:~core \
    flush_rate_512:512:+test=flush:FLUSH~rate:~ \
    first_transfer_256:256:+test=resets:first~transfer~after~hresetn:~read~of~ID \
    testmode_256:256:+test=testmode:test~mode,~ \
    aging_256:256:+test=fill:fill~stream~aging:~core \
    flush_rate_256:256:+test=flush:FLUSH~rate:~

# Both line counts run at the period of their revision 4 design file
REV4_RELEASED_PERIOD_512 = $(call design_period,$(REV4_DESIGN))
REV4_RELEASED_PERIOD_256 = $(call design_period,$(REV4_DESIGN_16K))

.PHONY: rev4-bench-released
rev4-bench-released: rev4-released-src
	@rm -f $(REV4_RELEASED_DIR)/results.txt
	@for entry in $(REV4_RELEASED); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     lines=$${rest%%:*}; rest=$${rest#*:}; \
	     run=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(REV4_RELEASED_DIR)/$$name; \
	     out=$(REV4_RELEASED_DIR)/bench_$$lines; \
	     if [ $$lines = 256 ]; then \
	         period="$(REV4_RELEASED_PERIOD_256)"; sram="tb/fakeram7_128x64.v tb/asap7_cells.v"; \
	     else \
	         period="$(REV4_RELEASED_PERIOD_512)"; sram="tb/fakeram_256x64.v tb/asap7_cells.v"; \
	     fi; \
	     rm -rf $$dir $$out/runs; mkdir -p $$dir; \
	     echo "$$run +revision=3" > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench BENCH_DESIGN=$(REV4_RELEASED_DIR)/design_$$lines.json \
	         BENCH_RUNS=$$dir/runs.txt BENCH_OUT=$$out BENCH_PERIOD="$$period" BENCH_SRAM="$$sram" \
	         > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     cp $$out/runs/*.log $$dir/ 2>/dev/null || true; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL: $$message" $$dir/*.log > $$dir/caught.txt 2>/dev/null; then \
	         verdict=OTHER; fi; \
	     if [ $$verdict = OTHER ]; then grep -h "^BENCH FAIL" $$dir/*.log > $$dir/caught.txt 2>/dev/null || true; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(REV4_RELEASED_DIR)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(REV4_RELEASED_DIR)/results.txt

# ----------------------------------------------------------------------------
# Bad variants
# ----------------------------------------------------------------------------

# Entries as in BAD_16K, each a patch tests/cases/rev4_NAME.patch on the
# revision 4 sources, run at 512 lines. Each must be caught by the message of
# the case that it was made for.
REV4_BAD_OUT := build/rev4/bad
REV4_BAD := \
    flush_queue_two:+test=flush_rate:FLUSH~under~wb_ready~stalls: \
    early_error:+test=resets:first~transfer~after~hresetn:~read~of~ID~in~the~first~cycle~after~hresetn~alone~was~answered~ERROR

.PHONY: rev4-bench-bad
rev4-bench-bad: rev4-src
	@rm -f $(REV4_BAD_OUT)/results.txt
	@mkdir -p $(REV4_BAD_OUT)
	@for entry in $(REV4_BAD); do \
	     name=$${entry%%:*}; rest=$${entry#*:}; \
	     runs=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '~' ' '); \
	     dir=$(REV4_BAD_OUT)/$$name; \
	     rm -rf $$dir; mkdir -p $$dir; \
	     cp -r $(REV4_SRC) $$dir/src; \
	     patch -p1 -s -d $$dir/src < tests/cases/rev4_$$name.patch \
	         || { echo "rev4-bench-bad: rev4_$$name.patch does not apply"; exit 1; }; \
	     sed "s#$(REV4_SRC)/#$$dir/src/#g" $(REV4_DESIGN) > $$dir/design.json; \
	     echo "$$runs" | tr '/' '\n' | tr '~' ' ' > $$dir/runs.txt; \
	     $(MAKE) --no-print-directory bench BENCH_DESIGN=$$dir/design.json BENCH_RUNS=$$dir/runs.txt \
	         BENCH_OUT=$$dir/bench BENCH_PERIOD="$(REV4_RELEASED_PERIOD_512)" \
	         BENCH_SRAM="tb/fakeram_256x64.v tb/asap7_cells.v" \
	         > $$dir/bench.out 2>&1 && verdict=MISSED || verdict=CAUGHT; \
	     if [ $$verdict = CAUGHT ] && ! grep -h "^BENCH FAIL: $$message" $$dir/bench/runs/*.log > $$dir/caught.txt 2>/dev/null; then \
	         verdict=OTHER; fi; \
	     if [ $$verdict = OTHER ]; then grep -h "^BENCH FAIL" $$dir/bench/runs/*.log > $$dir/caught.txt 2>/dev/null || true; fi; \
	     printf '%-20s %-7s %s\n' "$$name" $$verdict "$$(head -n 1 $$dir/caught.txt 2>/dev/null | cut -c 1-150)" \
	         | tee -a $(REV4_BAD_OUT)/results.txt; \
	 done
	@! grep -q -v ' CAUGHT ' $(REV4_BAD_OUT)/results.txt
