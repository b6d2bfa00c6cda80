# ============================================================================
# formal.mk
# Sequential equivalence proofs of core port mutants
# ============================================================================

# The proof file reads the mutant copies from build/formal/mutants, so
# FORMAL_OUT stays there.
FORMAL_OUT   := $(BUILD)/formal
FORMAL_CASE  := tests/cases/mutant_stage2_enable
FORMAL_SBY   := $(FORMAL_CASE)/mutant_proof.sby
FORMAL_LIMIT ?= 900

.PHONY: mutant-proof mutant-proof-free-clock formal-mutants formal-pair

mutant-proof: formal-mutants
	@$(MAKE) --no-print-directory formal-pair GOOD=stuck BAD=advance
	@$(MAKE) --no-print-directory formal-run TASK=stuck_cover
	@if [ "$$(cat $(FORMAL_OUT)/stuck_cover.code)" != 0 ] \
	     || grep -q "unreached cover" $(FORMAL_OUT)/stuck_cover.log; then \
	     tail -n 20 $(FORMAL_OUT)/stuck_cover.log; \
	     echo "mutant-proof: a difference inside the stuck mutant was not reached"; \
	     exit 1; \
	 fi

# Same proof with the clock left free, about twelve minutes
mutant-proof-free-clock: formal-mutants
	@$(MAKE) --no-print-directory formal-pair GOOD=stuck_free_clock BAD=advance_free_clock

formal-mutants:
	@mkdir -p $(FORMAL_OUT)/mutants
	@python3 $(FORMAL_CASE)/mutate.py rtl/spm_core_port.v stuck $(FORMAL_OUT)/mutants/stuck.v
	@python3 $(FORMAL_CASE)/mutate.py rtl/spm_core_port.v advance $(FORMAL_OUT)/mutants/advance.v

# The good task must end in a k-induction proof (exit 0) and the bad one in
# a trace on which a compared output differs (exit 2). A time-out, an
# undecided proof or a tool error is neither, so the target fails.
formal-pair:
	@$(MAKE) --no-print-directory formal-run TASK=$(GOOD)
	@$(MAKE) --no-print-directory formal-run TASK=$(BAD)
	@if [ "$$(cat $(FORMAL_OUT)/$(GOOD).code)" != 0 ] \
	     || ! grep -q "successful proof by k-induction" $(FORMAL_OUT)/$(GOOD).log; then \
	     tail -n 20 $(FORMAL_OUT)/$(GOOD).log; \
	     echo "mutant-proof: $(GOOD) not proved equivalent"; \
	     exit 1; \
	 fi
	@if [ "$$(cat $(FORMAL_OUT)/$(BAD).code)" != 2 ] \
	     || ! grep -q "failed assertion .*\.same_" $(FORMAL_OUT)/$(BAD)/FAIL \
	     || ! ls $(FORMAL_OUT)/$(BAD)/engine_0/trace*.vcd > /dev/null 2>&1; then \
	     tail -n 20 $(FORMAL_OUT)/$(BAD).log; \
	     echo "mutant-proof: $(BAD) gave no trace with a differing output"; \
	     exit 1; \
	 fi
	@grep -o "\.same_.*" $(FORMAL_OUT)/$(BAD)/FAIL | sed 's/^\.//' | sort -u
	@echo "mutant-proof: $(GOOD) PASS, $(BAD) FAIL as expected"

# One task. Its exit code is kept in TASK.code and its log in TASK.log.
formal-run:
	@rm -f $(FORMAL_OUT)/$(TASK).code
	@code=0; \
	 start=$$(date +%s); \
	 timeout $(FORMAL_LIMIT) sby -f -d $(FORMAL_OUT)/$(TASK) $(FORMAL_SBY) $(TASK) \
	     > $(FORMAL_OUT)/$(TASK).log 2>&1 < /dev/null || code=$$?; \
	 echo $$code > $(FORMAL_OUT)/$(TASK).code; \
	 printf '%-20s exit %-3s %5s s  %s\n' $(TASK) $$code $$(( $$(date +%s) - start )) \
	     "$$(grep -o 'DONE (.*)' $(FORMAL_OUT)/$(TASK).log | tail -n 1)"
