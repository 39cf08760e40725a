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
