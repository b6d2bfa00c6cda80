# ============================================================================
# 16k_formal.mk
# Equivalence proofs of the derivative's surviving mutants
# ============================================================================

# Run as make 16k-mutant-proofs, so that the sources are patched first. The
# proof file reads build/16k/src and build/16k/formal_16k, which are
# $(SRC_16K) and $(BUILD)/formal_16k under GRADE=16k.
MUTANT_16K_OUT   := $(BUILD)/formal_16k
MUTANT_16K_CASE  := tests/cases/mutant_16k
MUTANT_16K_SBY   := $(MUTANT_16K_CASE)/mutant_proofs.sby
MUTANT_16K_LIMIT ?= 900

# Good mutant and its bad twin, with the module both are written from
MUTANT_16K_PAIRS ?= merge_unreset:merge_never:spm_bank_arbiter \
                    op_flips:op_inverted:spm_regs \
                    cancel_free:cancel_open:spm_fill_tracker \
                    flush_clears:flush_sets:spm_line_state
MUTANT_16K_COVERS ?= merge_cover op_cover cancel_cover flush_cover gate_cover

# Proofs that the mutant proofs rest on, each with its bad twin
MUTANT_16K_LEMMAS ?= gate_enable:gate_ignored

# Modules whose proofs run on copies with the clock gates turned into
# enables, which gate_enable shows to load the same values
MUTANT_16K_ENABLED := spm_fill_tracker

# A good mutant named here is written from its bad twin instead, to see the
# target fail (make 16k-mutant-proofs MUTANT_16K_BROKEN=op_flips).
MUTANT_16K_BROKEN ?=

.PHONY: mutant-proofs mutant-16k-copies mutant-16k-run

mutant-proofs: mutant-16k-copies
	@rm -f $(MUTANT_16K_OUT)/*.code
	@start=$$(date +%s); \
	 for pair in $(MUTANT_16K_PAIRS) $(MUTANT_16K_LEMMAS); do \
	     IFS=: read -r good bad module <<< "$$pair"; \
	     $(MAKE) --no-print-directory mutant-16k-run TASK=$$good; \
	     $(MAKE) --no-print-directory mutant-16k-run TASK=$$bad; \
	 done; \
	 for task in $(MUTANT_16K_COVERS); do \
	     $(MAKE) --no-print-directory mutant-16k-run TASK=$$task; \
	 done; \
	 proved=0; failed=0; covered=0; status=0; \
	 for pair in $(MUTANT_16K_PAIRS) $(MUTANT_16K_LEMMAS); do \
	     IFS=: read -r good bad module <<< "$$pair"; \
	     if [ "$$(cat $(MUTANT_16K_OUT)/$$good.code)" = 0 ] \
	          && grep -q "successful proof by k-induction" $(MUTANT_16K_OUT)/$$good.log; then \
	         proved=$$((proved + 1)); \
	     else \
	         echo "mutant-proofs: $$good not proved equivalent"; status=1; \
	     fi; \
	     if [ "$$(cat $(MUTANT_16K_OUT)/$$bad.code)" = 2 ] \
	          && grep -q "failed assertion .*\.same_" $(MUTANT_16K_OUT)/$$bad/FAIL \
	          && ls $(MUTANT_16K_OUT)/$$bad/engine_0/trace*.vcd > /dev/null 2>&1; then \
	         failed=$$((failed + 1)); \
	     else \
	         echo "mutant-proofs: $$bad gave no trace with a differing output"; status=1; \
	     fi; \
	 done; \
	 for task in $(MUTANT_16K_COVERS); do \
	     if [ "$$(cat $(MUTANT_16K_OUT)/$$task.code)" = 0 ] \
	          && ! grep -q "unreached cover" $(MUTANT_16K_OUT)/$$task.log; then \
	         covered=$$((covered + 1)); \
	     else \
	         echo "mutant-proofs: a difference of $$task was not reached"; status=1; \
	     fi; \
	 done; \
	 echo "mutant-proofs: $$proved of $(words $(MUTANT_16K_PAIRS) $(MUTANT_16K_LEMMAS)) proved," \
	      "$$failed of $(words $(MUTANT_16K_PAIRS) $(MUTANT_16K_LEMMAS)) bad twins failed," \
	      "$$covered of $(words $(MUTANT_16K_COVERS)) covers reached, $$(( $$(date +%s) - start )) s"; \
	 exit $$status

mutant-16k-copies:
	@rm -rf $(MUTANT_16K_OUT)/mutants $(MUTANT_16K_OUT)/enabled
	@mkdir -p $(MUTANT_16K_OUT)/mutants $(MUTANT_16K_OUT)/enabled
	@set -e; \
	 for pair in $(MUTANT_16K_PAIRS); do \
	     IFS=: read -r good bad module <<< "$$pair"; \
	     source=$$good; \
	     if [ "$$good" = "$(MUTANT_16K_BROKEN)" ]; then source=$$bad; fi; \
	     python3 $(MUTANT_16K_CASE)/mutate.py $(SRC_16K)/rtl/$$module.v $$source \
	         $(MUTANT_16K_OUT)/mutants/$$good.v > /dev/null; \
	     python3 $(MUTANT_16K_CASE)/mutate.py $(SRC_16K)/rtl/$$module.v $$bad \
	         $(MUTANT_16K_OUT)/mutants/$$bad.v > /dev/null; \
	     case " $(MUTANT_16K_ENABLED) " in *" $$module "*) \
	         for copy in $(SRC_16K)/rtl/$$module.v $(MUTANT_16K_OUT)/mutants/$$good.v \
	                     $(MUTANT_16K_OUT)/mutants/$$bad.v; do \
	             python3 $(MUTANT_16K_CASE)/enabled.py $$copy \
	                 $(MUTANT_16K_OUT)/enabled/$$(basename $$copy) > /dev/null; \
	         done ;; \
	     esac; \
	 done
	@set -e; \
	 for miter in spm_bank_arbiter_miter spm_regs_miter spm_line_state_miter spm_clock_gate_miter; do \
	     python3 $(MUTANT_16K_CASE)/clocked.py $(MUTANT_16K_CASE)/$$miter.sv $$miter \
	         $(MUTANT_16K_OUT)/$${miter}_clocked.v; \
	 done

# One task. Its exit code is kept in TASK.code and its log in TASK.log. A
# task stopped at the limit keeps the code of timeout (124).
mutant-16k-run:
	@code=0; \
	 start=$$(date +%s); \
	 timeout $(MUTANT_16K_LIMIT) sby -f -d $(MUTANT_16K_OUT)/$(TASK) $(MUTANT_16K_SBY) $(TASK) \
	     > $(MUTANT_16K_OUT)/$(TASK).log 2>&1 < /dev/null || code=$$?; \
	 echo $$code > $(MUTANT_16K_OUT)/$(TASK).code; \
	 printf '%-16s exit %-3s %5s s  %s\n' $(TASK) $$code $$(( $$(date +%s) - start )) \
	     "$$(grep -o 'DONE (.*)' $(MUTANT_16K_OUT)/$(TASK).log | tail -n 1)"
