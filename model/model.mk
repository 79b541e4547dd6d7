# keep the including makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_NAMES := link_protocol link_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)
	@for log in $^; do \
	  printf '%-16s %s\n' "$$(basename $$log .log)" "$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# one verifier at a time, each runs four threads
$(MODEL_BUILD)/link_pipeline.log: | $(MODEL_BUILD)/link_protocol.log

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a log is kept only for a run that ends with no error found
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@ $(MODEL_BUILD)/$*.failed.log
	@echo "model: checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.failed.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.failed.log \
	   || ! grep -Eq '[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.failed.log; then \
	  grep -E -A2 'error trace for the error|not hit|violated' $(MODEL_BUILD)/$*.failed.log; \
	  echo "model: $* failed, see $(MODEL_BUILD)/$*.failed.log"; exit 1; \
	fi; \
	mv $(MODEL_BUILD)/$*.failed.log $@

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
