# ============================================================================
# scan.mk
# Scan shift simulation of the stitched netlist
# ============================================================================

ifndef SIM_SCAN_RUN
include tools/sim.mk
endif

SCAN_OUT       := $(BUILD)/scan
SCAN_NETLIST   ?= $(BUILD)/pnr/$(TOP).final.v
SCAN_CHAINS    ?= $(BUILD)/pnr/scan_chains.txt
SCAN_TOP       := scan_shift_tb
SCAN_SRAM      ?= tb/fakeram_256x64.v
SCAN_THREADS   ?= 4
SCAN_LIMIT     ?= 300
SCAN_SEED      ?= 1
SCAN_HCLK_LEAD ?= 2.0
SCAN_BAD_LINK  ?= 6 578

# Another top (the 16 KB derivative) takes a copy of the bench with its
# module name, since the ports are connected by name alone
ifeq ($(TOP),naknek_spm)
SCAN_BENCH     := tb/scan/scan_shift_tb.sv
else
SCAN_BENCH     := $(SCAN_OUT)/scan_shift_tb.sv

$(SCAN_BENCH): tb/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_OUT)
	sed 's/^  naknek_spm dut (/  $(TOP) dut (/' $< > $@
	@grep -q '^  $(TOP) dut (' $@ || { echo "scan: no dut instance in $<"; exit 1; }
endif

SCAN_VECTORS   := $(SCAN_OUT)/vectors.hex $(SCAN_OUT)/chains.txt
SCAN_FLAVOURS  := $(SCAN_OUT)/cell_flavours.v
SCAN_BAD       := $(SCAN_OUT)/broken_link.v

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's RVT models are read where they lie. dff.v is left out because it
# redefines flops that the sequential file already holds.
SCAN_KIT        = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES  = $(sort $(wildcard $(SCAN_KIT)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(SCAN_KIT)/empty.v)
SCAN_LIBRARY    = $(SCAN_KIT_FILES) $(SCAN_FLAVOURS)

.PHONY: scan-kit
scan-kit:
	@test -n "$${FLOW_HOME:-}" || { echo "scan: FLOW_HOME is not set"; exit 1; }
	@test "$(words $(SCAN_KIT_FILES))" -ge 6 || { echo "scan: cell models missing in $(SCAN_KIT)"; exit 1; }

$(SCAN_FLAVOURS): tb/scan/cell_flavours.py $(SCAN_NETLIST) | scan-kit
	@mkdir -p $(SCAN_OUT)
	python3 tb/scan/cell_flavours.py --netlist $(SCAN_NETLIST) --out $@ $(SCAN_KIT_FILES)

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

$(SCAN_VECTORS) &: tb/scan/scan_vectors.py $(SCAN_CHAINS) $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)
	python3 tb/scan/scan_vectors.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	    --out $(SCAN_OUT) --seed $(SCAN_SEED)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# One shift run: netlist, log name, plusargs. The exit code is kept in
# LOG.code and the last line of the bench's own output in LOG.last; a
# time-out or crash leaves no SCAN PASS.
define scan_run
	@code=0; \
	 start=$$(date +%s.%N); \
	 timeout $(SCAN_LIMIT) $(SIM_SCAN_RUN) $(call SIM_SCAN_LIBRARY,$(SCAN_LIBRARY)) \
	     $(SCAN_SRAM) $(1) $(SCAN_BENCH) \
	     +vectors=$(SCAN_OUT)/vectors.hex +chains=$(SCAN_OUT)/chains.txt $(3) \
	     > $(SCAN_OUT)/$(2).log 2>&1 < /dev/null || code=$$?; \
	 secs=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	 echo $$code > $(SCAN_OUT)/$(2).code; \
	 grep -v -e '^\s*$$' -e '^$(SIM_TOOL): ' $(SCAN_OUT)/$(2).log | tail -n 1 > $(SCAN_OUT)/$(2).last || true; \
	 grep -h -e '^MISMATCH' -e '^chain ' -e '^ *[0-9]\+ .* \(PASS\|FAIL\)$$' -e '^scan chains:' -e 'shift cycles' \
	     $(SCAN_OUT)/$(2).log || true; \
	 printf '%s: exit %s in %.1f s\n' "$(2)" $$code $$secs
endef

scan_passed = test "$$(cat $(SCAN_OUT)/$(1).code)" = 0 && test "$$(cat $(SCAN_OUT)/$(1).last)" = "SCAN PASS"

# Clocks in phase, then hclk ahead of clk so that the lockup latch has to
# hold the last hclk flop's bit for the first clk flop.
.PHONY: scan-sim
scan-sim: $(SCAN_VECTORS) $(SCAN_FLAVOURS) $(SCAN_NETLIST) $(SCAN_BENCH) $(SCAN_SRAM) | scan-kit
	$(call scan_run,$(SCAN_NETLIST),scan_sim)
	@$(call scan_passed,scan_sim) || { echo "scan-sim: FAIL (in phase)"; exit 1; }
	$(call scan_run,$(SCAN_NETLIST),scan_sim_lead,+hclk_lead_ns=$(SCAN_HCLK_LEAD))
	@$(call scan_passed,scan_sim_lead) || { echo "scan-sim: FAIL (hclk leading)"; exit 1; }
	@echo "scan-sim: PASS"

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

$(SCAN_BAD): tests/cases/broken_scan_link.py $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_OUT)
	python3 tests/cases/broken_scan_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) $@ $(SCAN_BAD_LINK)

# Passes only when the run on the broken copy fails with mismatches on the
# broken chain, so that a compile error or a crash is not taken for a catch.
SCAN_BAD_CHAIN = $(word 1,$(SCAN_BAD_LINK))

.PHONY: scan-sim-bad
scan-sim-bad: $(SCAN_VECTORS) $(SCAN_FLAVOURS) $(SCAN_BAD) $(SCAN_BENCH) $(SCAN_SRAM) | scan-kit
	$(call scan_run,$(SCAN_BAD),scan_sim_bad)
	@if $(call scan_passed,scan_sim_bad); then echo "scan-sim-bad: the broken link passed"; exit 1; fi
	@grep -q '^MISMATCH chain $(SCAN_BAD_CHAIN) ' $(SCAN_OUT)/scan_sim_bad.log \
	    || { echo "scan-sim-bad: no mismatch on chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@grep -q '^ *$(SCAN_BAD_CHAIN) .* FAIL$$' $(SCAN_OUT)/scan_sim_bad.log \
	    || { echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) not reported as failing"; exit 1; }
	@echo "scan-sim-bad: PASS (the broken link was caught)"
