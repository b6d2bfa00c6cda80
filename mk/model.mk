# ==========================================================================
# mk/model.mk
# Protocol model checks (rumur)
# ==========================================================================

MODEL_DIR     := build/models
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES   := spm_messages spm_pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass)

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: models/%.m | $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A timeout, a crash or any reported error fails the target.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@echo "model $*"
	@status=0; \
	  timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	    tail -60 $(MODEL_DIR)/$*.log; \
	    echo "model $*: FAILED (exit $$status)"; \
	    exit 1; \
	  fi
	@grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | tail -1
	@touch $@
