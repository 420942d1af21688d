# protocol models of the context cache, run outside CI

MODEL_BUILD ?= build/cache/formal
MODEL_THREADS ?= 2
MODELS := cache_messages cache_pipeline

# each rejected design choice, as model:constant:value
MODEL_COUNTEREXAMPLES := \
  cache_messages:STOP_AFTER_RESPONSE:false \
  cache_messages:RELEASE_AT_COMMIT:false \
  cache_messages:SERVE_FROM_WRITE_QUEUE:false \
  cache_messages:WRITE_PATH_BUFFERED:true \
  cache_messages:FAILED_COMMAND_WRITES:false \
  cache_pipeline:FLUSH_ON_TAG_WRITE:false \
  cache_pipeline:EXTRA_COMPARE:false \
  cache_pipeline:BUSY_WHILE_WAITING:false \
  cache_pipeline:FAILED_COMMAND_WRITES:false

.PHONY: model model-counterexamples

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	$< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -E 'No error found|states,' $@ | tail -n 2

# every rejected choice must still fail, or the property that caught it has gone
model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@for case in $(MODEL_COUNTEREXAMPLES); do \
	  name=$${case%%:*}; rest=$${case#*:}; constant=$${rest%%:*}; value=$${rest#*:}; \
	  variant=$(MODEL_BUILD)/$$name-$$constant; \
	  sed -E "s/^(  $$constant:) (true|false);/\1 $$value;/" formal/$$name.m > $$variant.m; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --quiet --output $$variant.c $$variant.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	  if $$variant.verifier > $$variant.log 2>&1; then echo "$$name $$constant=$$value: no counterexample"; exit 1; fi; \
	  echo "$$name $$constant=$$value: $$(grep -m1 -E 'failed|violated' $$variant.log | sed 's/^[[:space:]]*//')"; \
	done
