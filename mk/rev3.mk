# ============================================================================
# rev3.mk
# Revision 3 proved against revision 2 at 512 lines
# ============================================================================

# Both revisions are patched from the released RTL in a folder of their own.
# The proof excludes reads of ID and LINE_COUNT through the address
# constraint of 16k/naknek_spm_eq.v.
REV3_DIR        := build/16k/eq_rev3
REV3_CONSTRAINT := 16k/naknek_spm_eq.v
REV3_BAD_PATCH  := tests/cases/rev3_eq_bad.patch

# Words: folder, then the patches applied in order to a copy of rtl/
define rev3_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r rtl $(1)/
	@for patch in $(2); do \
	     test -f $$patch || { echo "rev3: missing $$patch"; exit 1; }; \
	     patch -p1 -s -d $(1) < $$patch || { echo "rev3: $$patch does not apply"; exit 1; }; \
	 done
	@find $(1) -name '*.orig' -delete
endef

.PHONY: rev3-src
rev3-src:
	$(call rev3_copy,$(REV3_DIR)/src/rev2,eco/eco1/rtl.patch)
	$(call rev3_copy,$(REV3_DIR)/src/rev3,eco/eco1/rtl.patch 16k/rtl.patch)
	@echo "rev3-src: revisions 2 and 3 in $(REV3_DIR)/src"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# The equivalence checker leaves one register undecided at this step
# (Tools, section 4), so the proof is a sequential miter with open tools.
# Only exit 0 passes.
REV3_PROOF_RUN = formal/rev3/prove.sh

.PHONY: rev3-eq
rev3-eq: rev3-src
	@start=$$(date +%s); code=0; \
	 $(REV3_PROOF_RUN) $(REV3_DIR)/proof $(REV3_DIR)/src/rev2/rtl $(REV3_DIR)/src/rev3/rtl $(REV3_CONSTRAINT) || code=$$?; \
	 echo "rev3-eq: $$(( $$(date +%s) - start )) s, exit $$code"; \
	 test $$code -eq 0
	@echo "rev3-eq: PASS"

# Revision 3 with core port 0 to 3 ready in reset must be found different,
# with a trace, and not by a run that failed to start
.PHONY: rev3-eq-bad
rev3-eq-bad: rev3-src
	$(call rev3_copy,$(REV3_DIR)/src/rev3_bad,eco/eco1/rtl.patch 16k/rtl.patch $(REV3_BAD_PATCH))
	@code=0; \
	 $(REV3_PROOF_RUN) $(REV3_DIR)/proof_bad $(REV3_DIR)/src/rev2/rtl $(REV3_DIR)/src/rev3_bad/rtl $(REV3_CONSTRAINT) \
	     > $(REV3_DIR)/proof_bad.log 2>&1 || code=$$?; \
	 cat $(REV3_DIR)/proof_bad.log; \
	 test $$code -eq 1 && grep -q "^rev3-proof: DIFFERENT" $(REV3_DIR)/proof_bad.log \
	     || { echo "rev3-eq-bad: the altered revision 3 was not found different (exit $$code)"; exit 1; }
	@echo "rev3-eq-bad: PASS"

# ----------------------------------------------------------------------------
# Equivalence checker
# ----------------------------------------------------------------------------

# Kept to repeat the checker's undecided run, and never a pass on its own
REV3_WALL_S ?= 1800
EQ_REV3_RUN  = tclsh tools/eq_rev3.tcl

.PHONY: rev3-eq-checker
rev3-eq-checker: rev3-src $(TECH_PLATFORM)
	@start=$$(date +%s); code=0; \
	 $(EQ_REV3_RUN) $(TECH_PLATFORM) $(REV3_DIR)/checker $(THREADS) $(REV3_WALL_S) $(REV3_CONSTRAINT) \
	     $(REV3_DIR)/src/rev2/rtl $(REV3_DIR)/src/rev3/rtl || code=$$?; \
	 echo "rev3-eq-checker: $$(( $$(date +%s) - start )) s, exit $$code"; \
	 test $$code -eq 0
