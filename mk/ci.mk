# ============================================================================
# ci.mk
# Landing checks run by continuous integration
# ============================================================================

CI_OUT             := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants,placement,goals
# The floorplan step places the design, and the function step then measures
# the frozen die on it for the outline goal
CI_PLACED          := $(BUILD)/pnr/2_place
CI_EARLY_INPUT     := $(BUILD)/pnr/2_1_global.def

.PHONY: ci ci-base-chain ci-fast-chain ci-16k-chain ci-16k-function
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt

# The fast grade's and the derivative's steps share nothing with the base
# grade's but the results file, so they run beside them to keep CI near 20
# minutes.
	@$(MAKE) --no-print-directory 16k-src
	@$(MAKE) --no-print-directory ci-fast-chain > $(CI_OUT)/fast_chain.out 2>&1 & fast=$$!; \
	 $(MAKE) --no-print-directory ci-16k-chain > $(CI_OUT)/16k_chain.out 2>&1 & derivative=$$!; \
	 $(MAKE) --no-print-directory ci-16k-function > $(CI_OUT)/16k_function.out 2>&1 & function=$$!; \
	 $(MAKE) --no-print-directory ci-base-chain; \
	 wait $$fast $$derivative $$function; \
	 cat $(CI_OUT)/fast_chain.out $(CI_OUT)/16k_chain.out $(CI_OUT)/16k_function.out
	@cat $(CI_OUT)/results.txt
	@passed=$$(grep -c ' PASS$$' $(CI_OUT)/results.txt || true); \
	 failed=$$(grep -c ' FAIL$$' $(CI_OUT)/results.txt || true); \
	 echo "$$passed passed, $$failed failed"; \
	 test "$$failed" -eq 0

ci-base-chain:
	@$(MAKE) --no-print-directory ci-step STEP=place      CMD="$(MAKE) --no-print-directory place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=equivalence CMD="$(MAKE) --no-print-directory eq"
	@$(MAKE) --no-print-directory ci-step STEP=early      CMD="signoff run signoff/$(TOP).toml --early $(CI_EARLY_INPUT) --out $(BUILD)/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=floorplan  CMD="$(MAKE) --no-print-directory check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=function   CMD="signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) -D placed=$(CI_PLACED) --out $(BUILD)/signoff/ci-function -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=eco1       CMD="$(MAKE) --no-print-directory ci-eco1"
	@$(MAKE) --no-print-directory ci-step STEP=eco2       CMD="$(MAKE) --no-print-directory ci-eco2"
	@$(MAKE) --no-print-directory ci-step STEP=scripts    CMD="$(MAKE) --no-print-directory correlate-cases"
	@$(MAKE) --no-print-directory ci-step STEP=mutant     CMD="$(MAKE) --no-print-directory mutant-proof"

# The function step follows the floorplan step, whose placed design gives
# the die for the outline goal, as in the base grade's chain
ci-fast-chain:
	@$(MAKE) --no-print-directory ci-step STEP=fast-place CMD="$(MAKE) --no-print-directory fast-place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=fast-early CMD="signoff run signoff/$(TOP)_fast.toml --early build/fast/pnr/2_1_global.def --out build/fast/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=fast-floorplan CMD="$(MAKE) --no-print-directory fast-check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=fast-function CMD="$(MAKE) --no-print-directory ci-fast-function"

# The derivative's layout steps and the proof of revision 3 against revision
# 2, and beside them its function step with the mutants. The die step
# measures the frozen outline on the placed design for the outline goal;
# the goals also hold the bench's figures, so it runs the bench again.
ci-16k-chain:
	@$(MAKE) --no-print-directory ci-step STEP=16k-place CMD="$(MAKE) --no-print-directory 16k-place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=16k-early CMD="signoff run signoff/naknek_spm_16k.toml --early build/16k/pnr/2_1_global.def --out build/16k/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=16k-floorplan CMD="$(MAKE) --no-print-directory 16k-check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=16k-die CMD="$(MAKE) --no-print-directory ci-16k-die"
	@$(MAKE) --no-print-directory ci-step STEP=16k-rev3 CMD="$(MAKE) --no-print-directory rev3-eq"

ci-16k-function:
	@$(MAKE) --no-print-directory ci-step STEP=16k-function CMD="$(MAKE) --no-print-directory ci-16k-function-checks"

# one landing check, recorded whatever its result
.PHONY: ci-step
ci-step:
	@echo "=== $(STEP)"
	@if $(CMD) > $(CI_OUT)/$(STEP).log 2>&1; then \
	     echo "$(STEP) PASS" >> $(CI_OUT)/results.txt; \
	 else \
	     echo "$(STEP) FAIL" >> $(CI_OUT)/results.txt; \
	 fi
	@tail -n 25 $(CI_OUT)/$(STEP).log

# ECO 1's patched copy: its lock, design file and bench under its own
# sign-off configuration
.PHONY: ci-eco1
ci-eco1: eco1-src
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco1 -j $(THREADS)

# ECO 2's copy with the erratum check: its lock, design file and bench
.PHONY: ci-eco2
ci-eco2: eco2-src
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench --out $(BUILD)/signoff/ci-eco2 -j $(THREADS)

# The 1.0 GHz grade's lock, design file and bench at its own clock periods,
# and its die on the placed design for the outline goal
.PHONY: ci-fast-function
ci-fast-function: fast-src
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench,placement,goals -D placed=build/fast/pnr/2_place \
	    --out build/fast/signoff/ci-function -j $(THREADS)

# The derivative's lock, design file, bench, coverage and mutants. It runs
# beside the derivative's placement, so it reads no layout; the goals are
# judged in the die step.
.PHONY: ci-16k-function-checks ci-16k-die
ci-16k-function-checks: 16k-src
	signoff run signoff/naknek_spm_16k.toml --only lock,design,bench,coverage,mutants \
	    --out build/16k/signoff/ci-function -j $(THREADS)

# The die of the placed design against the outline goal, with the bench
# figures that the other goals need
ci-16k-die: 16k-src
	signoff run signoff/naknek_spm_16k.toml --only design,bench,placement,goals -D placed=build/16k/pnr/2_place \
	    --out build/16k/signoff/ci-die -j $(THREADS)
