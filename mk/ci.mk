# ============================================================================
# ci.mk
# Landing checks run by continuous integration
# ============================================================================

CI_OUT             := $(BUILD)/ci
# The floorplan step places the design, and the function step then measures
# the frozen die on it for the outline goal
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants,placement,goals

.PHONY: ci ci-base-chain ci-fast-chain ci-16k-chain ci-16k-function
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/results.txt

# Every chain checks revision 4, the design of the current release. The
# fast grade's and the derivative's steps share nothing with the 32 KB
# block's but the results file, so they run beside them to keep CI near 20
# minutes.
	@$(MAKE) --no-print-directory rev4-src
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

REV4_BASE := build/rev4/base
REV4_FAST := build/rev4/fast
REV4_16K  := build/rev4/16k

ci-base-chain:
	@$(MAKE) --no-print-directory ci-step STEP=place       CMD="$(MAKE) --no-print-directory rev4-place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=equivalence CMD="$(MAKE) --no-print-directory rev4-eq"
	@$(MAKE) --no-print-directory ci-step STEP=early       CMD="signoff run signoff/$(TOP)_rev4.toml --early $(REV4_BASE)/pnr/2_1_global.def --out $(REV4_BASE)/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=floorplan   CMD="$(MAKE) --no-print-directory rev4-check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=function    CMD="signoff run signoff/$(TOP)_rev4.toml --only $(CI_FUNCTION_CHECKS) -D placed=$(REV4_BASE)/pnr/2_place --out $(REV4_BASE)/signoff/ci-function -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=scripts     CMD="$(MAKE) --no-print-directory correlate-cases open-items-cases"

# The function step follows the floorplan step, whose placed design gives
# the die for the outline goal, as in the 32 KB block's chain
ci-fast-chain:
	@$(MAKE) --no-print-directory ci-step STEP=fast-place     CMD="$(MAKE) --no-print-directory rev4-fast-place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=fast-early     CMD="signoff run signoff/$(TOP)_fast_rev4.toml --early $(REV4_FAST)/pnr/2_1_global.def --out $(REV4_FAST)/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=fast-floorplan CMD="$(MAKE) --no-print-directory rev4-fast-check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=fast-function  CMD="signoff run signoff/$(TOP)_fast_rev4.toml --only lock,design,bench,placement,goals -D placed=$(REV4_FAST)/pnr/2_place --out $(REV4_FAST)/signoff/ci-function -j $(THREADS)"

# The derivative's layout steps and the proof of revision 3 against revision
# 2, on which revision 4 is patched, and beside them its function step with
# the mutants. The die step measures the frozen outline on the placed
# design for the outline goal; the goals also hold the bench's figures, so
# it runs the bench again.
ci-16k-chain:
	@$(MAKE) --no-print-directory ci-step STEP=16k-place     CMD="$(MAKE) --no-print-directory rev4-16k-place-ci"
	@$(MAKE) --no-print-directory ci-step STEP=16k-early     CMD="signoff run signoff/naknek_spm_16k_rev4.toml --early $(REV4_16K)/pnr/2_1_global.def --out $(REV4_16K)/signoff/ci-early -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=16k-floorplan CMD="$(MAKE) --no-print-directory rev4-16k-check-floorplan"
	@$(MAKE) --no-print-directory ci-step STEP=16k-die       CMD="signoff run signoff/naknek_spm_16k_rev4.toml --only design,bench,placement,goals -D placed=$(REV4_16K)/pnr/2_place --out $(REV4_16K)/signoff/ci-die -j $(THREADS)"
	@$(MAKE) --no-print-directory ci-step STEP=16k-rev3      CMD="$(MAKE) --no-print-directory rev3-eq"

# The derivative's lock, design file, bench, coverage and mutants. It runs
# beside the derivative's placement, so it reads no layout; the goals are
# judged in the die step.
ci-16k-function:
	@$(MAKE) --no-print-directory ci-step STEP=16k-function CMD="signoff run signoff/naknek_spm_16k_rev4.toml --only lock,design,bench,coverage,mutants --out $(REV4_16K)/signoff/ci-function -j $(THREADS)"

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
