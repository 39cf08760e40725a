# protocol and pipeline models (rumur, from the Debian package of that name)

RUMUR_DIR := build/model
MODEL_NAMES := protocol protocol_sector protocol_write_back pipeline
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

# protocol_sector is model/protocol.m with SECTOR_PAIR true, and protocol_write_back that with the
# write-back roles (SECTOR_WRITE_BACK true)
$(RUMUR_DIR)/protocol_sector.m: model/protocol.m
	@mkdir -p $(RUMUR_DIR)
	sed 's/^  SECTOR_PAIR: false;$$/  SECTOR_PAIR: true;/' $< > $@.tmp
	grep -q '^  SECTOR_PAIR: true;$$' $@.tmp
	mv $@.tmp $@

$(RUMUR_DIR)/protocol_write_back.m: $(RUMUR_DIR)/protocol_sector.m
	sed 's/^  SECTOR_WRITE_BACK: false;$$/  SECTOR_WRITE_BACK: true;/' $< > $@.tmp
	grep -q '^  SECTOR_WRITE_BACK: true;$$' $@.tmp
	mv $@.tmp $@

$(RUMUR_DIR)/%.c: model/%.m
	@mkdir -p $(RUMUR_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(RUMUR_DIR)/%.c: $(RUMUR_DIR)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BINS): $(RUMUR_DIR)/%: $(RUMUR_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# Broken variants: <model>_no_<switch> is the model with the switch <SWITCH>
# at the top set to false. model-negative passes only when each of them fails
# with the violation named below, and prints what rumur found.
PIPELINE_NEGATIVE := pipeline_no_epoch_advance pipeline_no_epoch_compare
PROTOCOL_NEGATIVE := protocol_no_write_back_pass protocol_no_pass_waits_for_boards \
                     protocol_no_pass_takes_dirty
SECTOR_NEGATIVE := protocol_sector_no_flush_always_writes
WRITE_BACK_NEGATIVE := protocol_write_back_no_write_back_ack
NEGATIVE_NAMES := $(PIPELINE_NEGATIVE) $(PROTOCOL_NEGATIVE) $(SECTOR_NEGATIVE) $(WRITE_BACK_NEGATIVE)
NEGATIVE_BINS := $(addprefix $(RUMUR_DIR)/,$(NEGATIVE_NAMES))

EPOCH_ERROR := invariant "no late response counted within the alias bound" failed
EXPECTED_pipeline_no_epoch_advance := $(EPOCH_ERROR)
EXPECTED_pipeline_no_epoch_compare := $(EPOCH_ERROR)
EXPECTED_protocol_no_write_back_pass := deadlock
EXPECTED_protocol_no_pass_waits_for_boards := invariant "single writer" failed
EXPECTED_protocol_no_pass_takes_dirty := invariant "data value" failed
EXPECTED_protocol_sector_no_flush_always_writes := invariant "data value" failed
EXPECTED_protocol_write_back_no_write_back_ack := invariant "data value" failed

# $(call switch-off,source,switch)
define switch-off
	@mkdir -p $(RUMUR_DIR)
	@switch=$$(echo '$(2)' | tr a-z A-Z); \
	sed "s/^  $$switch: true;$$/  $$switch: false;/" $(1) > $@.tmp; \
	if ! grep -q "^  $$switch: false;$$" $@.tmp; then \
	  echo "$(1) has no switch $$switch"; rm -f $@.tmp; exit 1; \
	fi; \
	mv $@.tmp $@; \
	echo "$@: $(1) with $$switch false"
endef

$(addsuffix .m,$(addprefix $(RUMUR_DIR)/,$(PIPELINE_NEGATIVE))): $(RUMUR_DIR)/pipeline_no_%.m: model/pipeline.m
	$(call switch-off,$<,$*)

$(addsuffix .m,$(addprefix $(RUMUR_DIR)/,$(PROTOCOL_NEGATIVE))): $(RUMUR_DIR)/protocol_no_%.m: model/protocol.m
	$(call switch-off,$<,$*)

$(addsuffix .m,$(addprefix $(RUMUR_DIR)/,$(SECTOR_NEGATIVE))): $(RUMUR_DIR)/protocol_sector_no_%.m: $(RUMUR_DIR)/protocol_sector.m
	$(call switch-off,$<,$*)

$(addsuffix .m,$(addprefix $(RUMUR_DIR)/,$(WRITE_BACK_NEGATIVE))): $(RUMUR_DIR)/protocol_write_back_no_%.m: $(RUMUR_DIR)/protocol_write_back.m
	$(call switch-off,$<,$*)

$(NEGATIVE_BINS): %: %.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

.PHONY: model-negative
model-negative: $(NEGATIVE_BINS)
	@status=0; \
	check() { \
	  name=$$1; expected=$$2; log=$(RUMUR_DIR)/$$name.log; \
	  timeout $(MODEL_TIME_LIMIT) $(RUMUR_DIR)/$$name > $$log 2>&1; \
	  rc=$$?; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | tail -1 | sed 's/^[[:space:]]*//'); \
	  found=$$(grep -E -m1 '^[[:space:]]*(invariant|assertion|cover|liveness|deadlock)' $$log | sed 's/^[[:space:]]*//'); \
	  steps=$$(grep -c -E '^(Startstate|Rule) .* fired\.$$' $$log); \
	  if [ $$rc -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(MODEL_TIME_LIMIT) s without a violation"; status=1; \
	  elif [ $$rc -eq 0 ]; then \
	    echo "model $$name: FAIL, no violation found, $$states"; status=1; \
	  elif [ "$$found" = "$$expected" ]; then \
	    echo "model $$name: pass, rumur found: $$found (trace of $$steps steps, $$states)"; \
	  else \
	    echo "model $$name: FAIL, expected $$expected, found $${found:-nothing, see $$log}"; status=1; \
	  fi; \
	}; \
	$(foreach name,$(NEGATIVE_NAMES),check $(name) '$(EXPECTED_$(name))';) \
	exit $$status
