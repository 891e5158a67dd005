# ----------------------------------------------------------------------------
# model.mk  Build and run the protocol models
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

MODEL_DIR      := model
MODEL_BUILD    := build/model
MODEL_NAMES    := release merge
MODEL_THREADS  := 2
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16

# Liveness is checked as a property, so the stuttering deadlock check of the
# checker is off. Time-outs count as failures.
RUMUR_FLAGS    := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off

# ============================================================================
# Targets
# ============================================================================

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $@.tmp 2>&1; status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.tmp; \
	grep -E 'error\(s\) found|No error found|states, ' $@.tmp; \
	tail -n 1 $@.tmp; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  echo "model $* failed, see $@.tmp"; exit 1; \
	fi; \
	mv $@.tmp $@
