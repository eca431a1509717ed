# Murphi models of the purge, walk and fill protocol, checked with rumur

# This file is included before the main targets, so it hands the default
# goal back at its end.
model_default_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODELS := messages pipeline

# Each reading is a model and one of its switches. Set true, the switch
# must give a counterexample.
MODEL_READINGS := \
  messages.EXACT_MATCH_BEFORE_ANSWER \
  messages.TLB_PURGE_SKIPS_HIT_FETCHES \
  pipeline.REOPEN_AT_ISSUE \
  pipeline.REOPEN_AT_ACK \
  pipeline.PARK_MISSES_RETIRE_WAKE \
  pipeline.FILLS_BACK_TO_BACK \
  pipeline.FILL_FETCHES_AGAIN

.PHONY: model model-counterexamples

model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for name in $(MODELS); do \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -A 2 '^Status:' $(MODEL_BUILD)/$$name.log | tail -n 1 | tr -d '\t'); \
	  states=$$(grep 'rules fired in' $(MODEL_BUILD)/$$name.log | tr -d '\t'); \
	  echo "model $$name: $$result $$states"; \
	  if [ $$status -ne 0 ]; then \
	    grep -A 2 'error trace for the error' $(MODEL_BUILD)/$$name.log; \
	    grep 'not hit' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

model-counterexamples: $(MODEL_READINGS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The switch is set in a copy of the model. A copy in which the switch
# was not found, or a verifier that ends without an error trace, fails.
$(MODEL_BUILD)/%.log: $(MODELS:%=model/%.m) | $(MODEL_BUILD)
	@model=$(basename $*); switch=$(patsubst .%,%,$(suffix $*)); \
	sed "s/^  $$switch: false;/  $$switch: true;/" model/$$model.m > $(MODEL_BUILD)/$*.m; \
	if ! grep -q "^  $$switch: true;" $(MODEL_BUILD)/$*.m; then \
	  echo "switch $$switch not found in model/$$model.m"; \
	  exit 1; \
	fi; \
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m || exit 1; \
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	if $(MODEL_BUILD)/$* > $@.tmp 2>&1; then \
	  echo "$$model with $$switch: no counterexample"; \
	  exit 1; \
	fi; \
	if ! grep -q 'error trace for the error' $@.tmp; then \
	  echo "$$model with $$switch: verifier failed without a trace, see $@.tmp"; \
	  exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "$$model with $$switch: $$(grep -A 2 'error trace for the error' $@ | tail -n 1 | tr -d '\t')"

.DEFAULT_GOAL := $(model_default_goal)
