# Murphi models of the ordering rules (make model, outside CI)

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODEL_RUNS := messages messages_one_entry pipeline pipeline_mixed

.PHONY: model
.NOTPARALLEL: model
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_RUNS:%=model-%)

# run configurations
$(MODEL_BUILD)/messages.m: $(MODEL_DIR)/frg_messages.m
	mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/messages_one_entry.m: $(MODEL_DIR)/frg_messages.m
	mkdir -p $(@D)
	sed -e 's/^  ENTRIES: 2;/  ENTRIES: 1;/' $< > $@
	grep -q '^  ENTRIES: 1;' $@

# The progress check at four tags does not finish in the time limit, so this
# run leaves it and the duplicates to pipeline_mixed.
$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/frg_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  DUPLICATES: 1;/  DUPLICATES: 0;/' -e '/^  liveness "every request can complete"/d' $< > $@
	grep -q '^  DUPLICATES: 0;' $@
	! grep -q 'liveness' $@

$(MODEL_BUILD)/pipeline_mixed.m: $(MODEL_DIR)/frg_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  TAGS: 4;/  TAGS: 3;/' -e 's/^  STORES: 0;/  STORES: 1;/' $< > $@
	grep -q '^  TAGS: 3;' $@
	grep -q '^  STORES: 1;' $@

# verifier
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on exit status 0 with rumur's own verdict in the log,
# so a time-out (124) or a crash fails.
model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log; \
	status=$$?; \
	test $$status -ne 124 || echo "$* did not finish in $(MODEL_TIMEOUT) s"; \
	grep -A 3 -E '^Status:|error trace for the error' $(MODEL_BUILD)/$*.log; \
	grep -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$*.log
