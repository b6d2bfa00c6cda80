# ============================================================================
# bench.mk
# Testbench runs, in Verilator and the simulator, and the X check
# ============================================================================

ifndef SIM_BENCH_RUN
include tools/sim.mk
endif

# An ECO's bench runs the same way on its patched copy, with BENCH_DESIGN
# naming its design file and BENCH_RUNS its list of runs.
BENCH_DESIGN ?= design.json
BENCH_OUT    ?= $(BUILD)/bench
BENCH_TOP    := tb_naknek_spm
BENCH_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_FILES  := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
BENCH_SRAM   ?= tb/fakeram_256x64.v tb/asap7_cells.v
BENCH_RUNS   ?= tb/runs.txt
BENCH_PERIOD ?= +period_ns=1.176
BENCH_JOBS   ?= 3
BENCH_LIMIT  ?= 300

# Defines of the design and of its bench, each a table of values or a
# list of NAME=VALUE, in the +define+ form that both simulators take
BENCH_DEFINES := $(shell python3 -c "import json; design = json.load(open('$(BENCH_DESIGN)')); \
    tables = [design.get('defines') or [], design['bench'].get('defines') or []]; \
    pairs = [f'{k}={v}' for t in tables for k, v in (t.items() if isinstance(t, dict) else [])]; \
    pairs += [p for t in tables if isinstance(t, list) for p in t]; \
    print(' '.join('+define+' + p for p in pairs))")

VERILATOR_BIN := $(BENCH_OUT)/verilator/V$(BENCH_TOP)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

$(VERILATOR_BIN): $(BENCH_FILES) $(BENCH_SRAM) $(BENCH_RTL) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_OUT)/verilator
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_OUT)/verilator $(BENCH_DEFINES) \
	    $(BENCH_FILES) $(BENCH_SRAM) $(BENCH_RTL) > $(BENCH_OUT)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_OUT)/verilator.log; exit 1; }

# One log per run, named after its plusargs. A run passes only when its last
# line is BENCH PASS; a missing binary, a crash or a time-out is a failure.
# Verilator's own closing report (lines that start with "- ") is skipped.
.PHONY: bench
bench: $(VERILATOR_BIN)
	@mkdir -p $(BENCH_OUT)/runs
	@rm -f $(BENCH_OUT)/results.txt
	@while read -r args; do \
	     [ -n "$$args" ] || continue; \
	     name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
	     start=$$(date +%s.%N); \
	     code=0; \
	     timeout $(BENCH_LIMIT) $(VERILATOR_BIN) $$args $(BENCH_PERIOD) \
	         > $(BENCH_OUT)/runs/$$name.log 2>&1 < /dev/null || code=$$?; \
	     secs=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	     last=$$(grep -v '^- ' $(BENCH_OUT)/runs/$$name.log | tail -n 1 || true); \
	     if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	     printf '%-45s %-4s %6.2f s\n' "$$name" $$verdict $$secs | tee -a $(BENCH_OUT)/results.txt; \
	 done < $(BENCH_RUNS)
	@grep -h '^FIGURE' $(BENCH_OUT)/runs/*.log || true
	@! grep -q ' FAIL ' $(BENCH_OUT)/results.txt

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# The simulator's own messages (lines that start with its name) are skipped
# when the last line is read.
.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_OUT)/sim
	@rm -f $(BENCH_OUT)/sim_results.txt
	@while read -r args; do \
	     [ -n "$$args" ] || continue; \
	     name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.-]/_/g'); \
	     start=$$(date +%s.%N); \
	     code=0; \
	     timeout $(BENCH_LIMIT) $(SIM_BENCH_RUN) $(BENCH_DEFINES) $(BENCH_FILES) $(BENCH_SRAM) $(BENCH_RTL) \
	         $$args $(BENCH_PERIOD) > $(BENCH_OUT)/sim/$$name.log 2>&1 < /dev/null || code=$$?; \
	     secs=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	     last=$$(grep -v -e '^\s*$$' -e '^$(SIM_TOOL): ' $(BENCH_OUT)/sim/$$name.log | tail -n 1 || true); \
	     if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	     printf '%-45s %-4s %6.2f s\n' "$$name" $$verdict $$secs | tee -a $(BENCH_OUT)/sim_results.txt; \
	 done < $(BENCH_RUNS)
	@! grep -q ' FAIL ' $(BENCH_OUT)/sim_results.txt

# ----------------------------------------------------------------------------
# X check
# ----------------------------------------------------------------------------

# A short four-state run in which no control output may be X or Z once both
# resets have acted. XCHECK_SWAP names a file that stands in for the RTL file
# of the same name, to show that the check catches a bad input.
XCHECK_SWAP ?=
XCHECK_ARGS ?=
XCHECK_RTL  := $(if $(XCHECK_SWAP),$(filter-out %/$(notdir $(XCHECK_SWAP)),$(BENCH_RTL)) $(XCHECK_SWAP),$(BENCH_RTL))

.PHONY: xcheck
xcheck:
	@mkdir -p $(BENCH_OUT)
	@code=0; \
	 timeout $(BENCH_LIMIT) $(SIM_XCHECK_RUN) $(BENCH_DEFINES) $(BENCH_FILES) $(BENCH_SRAM) $(XCHECK_RTL) \
	     +test=xcheck $(XCHECK_ARGS) $(BENCH_PERIOD) > $(BENCH_OUT)/xcheck.log 2>&1 < /dev/null || code=$$?; \
	 last=$$(grep -v -e '^\s*$$' -e '^$(SIM_TOOL): ' $(BENCH_OUT)/xcheck.log | tail -n 1 || true); \
	 grep -h '^ERROR: .* is [xz]' $(BENCH_OUT)/xcheck.log || true; \
	 grep -h '^BENCH' $(BENCH_OUT)/xcheck.log | tail -n 1; \
	 [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]
