# Protocol models

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off
CFLAGS = -std=c11 -O2 -mcx16

PASSING = messages pipeline pipeline_one_slot
FAILING = messages_load_resident pipeline_own_read pipeline_last_two_merges

.PHONY: model clean $(PASSING) $(FAILING)
.SECONDARY:

# Run pipeline_last_two_merges by name. Its counterexample lies behind a load and
# takes about a minute to reach.
model: $(PASSING) messages_load_resident pipeline_own_read
	@echo "model: all runs gave the expected result"

# sources, one per run

$(BUILD)/messages.m: messages.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/messages_load_resident.m: messages.m
	mkdir -p $(BUILD)
	sed 's/^  LOAD_RESIDENT: false;/  LOAD_RESIDENT: true;/' $< > $@
	grep -q '^  LOAD_RESIDENT: true;' $@

$(BUILD)/pipeline.m: pipeline.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline_one_slot.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  HOLES: 2;/  HOLES: 1;/' $< > $@
	grep -q '^  HOLES: 1;' $@

$(BUILD)/pipeline_own_read.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  OWN_READ_AFTER_CANCEL: false;/  OWN_READ_AFTER_CANCEL: true;/' $< > $@
	grep -q '^  OWN_READ_AFTER_CANCEL: true;' $@

$(BUILD)/pipeline_last_two_merges.m: pipeline.m
	mkdir -p $(BUILD)
	sed 's/^  FORWARD_LAST_TWO_MERGES: false;/  FORWARD_LAST_TWO_MERGES: true;/' $< > $@
	grep -q '^  FORWARD_LAST_TWO_MERGES: true;' $@

# verifiers

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# runs that must pass

$(PASSING): %: $(BUILD)/%
	@echo "model: checking $@ on $(THREADS) threads, log in $(BUILD)/$@.log"
	@$(BUILD)/$@ > $(BUILD)/$@.log 2>&1; status=$$?; \
	  grep -E 'cover|states,' $(BUILD)/$@.log | grep -v 'explored'; \
	  if [ $$status -ne 0 ]; then grep -E 'failed|violated|not hit|undefined' $(BUILD)/$@.log; \
	    echo "model: $@ FAILED"; exit 1; fi
	@echo "model: $@ passed"

# runs that must find their counterexample

messages_load_resident: EXPECTED = answer before the flow
pipeline_own_read: EXPECTED = stale interval list used
pipeline_last_two_merges: EXPECTED = stale interval list used

$(FAILING): %: $(BUILD)/%
	@echo "model: checking $@, which must fail with \"$(EXPECTED)\""
	@if $(BUILD)/$@ > $(BUILD)/$@.log 2>&1; then echo "model: $@ passed, expected a counterexample"; exit 1; fi
	@grep -E 'failed|states,' $(BUILD)/$@.log | grep -v 'explored'
	@grep -q "$(EXPECTED)" $(BUILD)/$@.log || (echo "model: $@ failed for another reason"; exit 1)
	@echo "model: $@ gave the expected counterexample, trace in $(BUILD)/$@.log"

clean:
	rm -rf $(BUILD)
