# protocol and pipeline models (rumur, from the Debian package of that name)

RUMUR_DIR := build/model
MODEL_NAMES := protocol pipeline
MODEL_BINS := $(addprefix $(RUMUR_DIR)/,$(MODEL_NAMES))
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model
model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  timeout $(MODEL_TIME_LIMIT) $(RUMUR_DIR)/$$name > $(RUMUR_DIR)/$$name.log 2>&1; \
	  rc=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(RUMUR_DIR)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$rc -ne 0 ]; then \
	    echo "model $$name: FAIL, $$states (see $(RUMUR_DIR)/$$name.log)"; status=1; \
	  else \
	    echo "model $$name: pass, $$states"; \
	  fi; \
	done; \
	exit $$status

$(RUMUR_DIR)/%.c: model/%.m
	@mkdir -p $(RUMUR_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINS): $(RUMUR_DIR)/%: $(RUMUR_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Broken variants of the pipeline model: pipeline_no_<switch> is model/pipeline.m
# with the switch <SWITCH> at the top set to false. model-negative passes only
# when each of them fails on the tag-epoch invariant, and prints what rumur found.
NEGATIVE_NAMES := pipeline_no_epoch_advance pipeline_no_epoch_compare
NEGATIVE_BINS := $(addprefix $(RUMUR_DIR)/,$(NEGATIVE_NAMES))
NEGATIVE_ERROR := invariant "no late response counted within the alias bound" failed

$(addsuffix .m,$(NEGATIVE_BINS)): $(RUMUR_DIR)/pipeline_no_%.m: model/pipeline.m
	@mkdir -p $(RUMUR_DIR)
	@switch=$$(echo '$*' | tr a-z A-Z); \
	sed "s/^  $$switch: true;$$/  $$switch: false;/" $< > $@.tmp; \
	if ! grep -q "^  $$switch: false;$$" $@.tmp; then \
	  echo "model/pipeline.m has no switch $$switch"; rm -f $@.tmp; exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "$@: model/pipeline.m with $$switch false"

$(addsuffix .c,$(NEGATIVE_BINS)): %.c: %.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(NEGATIVE_BINS): %: %.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model-negative
model-negative: $(NEGATIVE_BINS)
	@status=0; \
	for name in $(NEGATIVE_NAMES); do \
	  log=$(RUMUR_DIR)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(RUMUR_DIR)/$$name > $$log 2>&1; \
	  rc=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  found=$$(grep -E -m1 '^[[:space:]]*(invariant|assertion|cover|liveness|deadlock)' $$log | sed 's/^[[:space:]]*//'); \
	  steps=$$(grep -c -E '^(Startstate|Rule) .* fired\.$$' $$log); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIME_LIMIT) s without a violation"; status=1; \
	  elif [ $$rc -eq 0 ]; then \
	    echo "model $$name: FAIL, no violation found, $$states"; status=1; \
	  elif grep -q -F '$(NEGATIVE_ERROR)' $$log; then \
	    echo "model $$name: pass, rumur found: $$found (trace of $$steps steps, $$states)"; \
	  else \
	    echo "model $$name: FAIL, not the epoch violation: $${found:-see $$log}"; status=1; \
	  fi; \
	done; \
	exit $$status
