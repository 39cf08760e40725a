# hand-off views of the routed and filled layout

VIEW_BUILD ?= build/views
VIEW_WORK ?= $(FLOW_BUILD)/views
VIEW_FINAL ?= $(FINAL)
VIEW_CHAINS ?= $(FLOW_BUILD)/scan_stitch/chains.json
VIEW_NAME = $(VIEW_BUILD)/$(DESIGN_TOP)
VIEW_CORNERS = SS TT FF
MODEL_MODES = func shift
TIMING_CORNERS = SS FF
VIEW_INPUTS = $(VIEW_FINAL).def flow/corner_libs.tcl $(CONSTRAINTS)
BIST_LOG ?= $(DFT_BUILD)/bist/bist.log
SIGNOFF_RUN ?= build/signoff/$(DESIGN_TOP)

VIEW_LIBS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(mode)_$(corner).lib))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEW_NAME)_$(mode).sdc)
VIEW_REPORTS = $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(VIEW_BUILD)/timing/$(mode)_$(corner).rpt))
VIEW_FILES = $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) \
	$(VIEW_BUILD)/scan_chains.json $(VIEW_BUILD)/scan_chains.txt $(VIEW_BUILD)/bist.json \
	$(VIEW_REPORTS) $(VIEW_BUILD)/timing/summary.txt

.PHONY: views views-ir check-views check-views-negative check-abstract check-abstract-negative

views: $(VIEW_BUILD)/SHA256SUMS
	@cat $(VIEW_BUILD)/timing/summary.txt
	@ls $(VIEW_BUILD)

$(VIEW_NAME).gds: $(VIEW_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).v: $(VIEW_FINAL).v
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_NAME).lef: $(VIEW_FINAL).def flow/abstract.tcl flow/corner_libs.tcl
	@mkdir -p $(@D) $(VIEW_WORK)/abstract
	VIEW_LEF=$@ $(call layout,flow/abstract.tcl,$(VIEW_FINAL).def,$(VIEW_WORK)/abstract)
	@grep "^abstract:" $(VIEW_WORK)/abstract/run.log

# Every model is written in a session of its own corner and mode. The functional session extracts the
# routed wires, and the other sessions of its corner read that SPEF.
$(VIEW_NAME)_%.spef $(VIEW_NAME)_func_%.lib: $(VIEW_INPUTS) flow/views.tcl
	@mkdir -p $(VIEW_BUILD) $(VIEW_WORK)/func_$*
	VIEW_MODE=func VIEW_CORNER=$* VIEW_EXTRACT=1 VIEW_SPEF=$(VIEW_NAME)_$*.spef VIEW_OUT=$(VIEW_BUILD) \
		$(call layout,flow/views.tcl,$(VIEW_FINAL).def,$(VIEW_WORK)/func_$*,constraints/func.sdc)

$(VIEW_NAME)_shift_%.lib: $(VIEW_NAME)_%.spef $(VIEW_INPUTS) flow/views.tcl
	@mkdir -p $(VIEW_WORK)/shift_$*
	VIEW_MODE=shift VIEW_CORNER=$* VIEW_EXTRACT=0 VIEW_SPEF=$< VIEW_OUT=$(VIEW_BUILD) \
		$(call layout,flow/views.tcl,$(VIEW_FINAL).def,$(VIEW_WORK)/shift_$*,constraints/shift.sdc)

# timing of every mode at the slow and fast corners, and the mode's constraints from the slow session
define view_timing
$(VIEW_BUILD)/timing/$(1)_$(2).rpt: $(VIEW_NAME)_$(2).spef $(VIEW_INPUTS) flow/view_timing.tcl
	@mkdir -p $$(@D) $(VIEW_WORK)/timing_$(1)_$(2)
	VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_NAME)_$(2).spef VIEW_REPORT=$$@ VIEW_SDC=$(if $(filter SS,$(2)),$(VIEW_NAME)_$(1).sdc) \
		$$(call layout,flow/view_timing.tcl,$(VIEW_FINAL).def,$(VIEW_WORK)/timing_$(1)_$(2),constraints/$(1).sdc)
endef
$(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))
$(VIEW_NAME)_%.sdc: $(VIEW_BUILD)/timing/%_SS.rpt ;

$(VIEW_BUILD)/timing/summary.txt: $(VIEW_REPORTS)
	@{ printf '%-8s %-6s %14s %14s %14s %14s\n' mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps; \
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
		report=$(VIEW_BUILD)/timing/$${mode}_$${corner}.rpt; \
		printf '%-8s %-6s %14s %14s %14s %14s\n' $$mode $$corner \
			"$$(awk '/^worst slack max/ {print $$4}' $$report)" "$$(awk '/^tns max/ {print $$3}' $$report)" \
			"$$(awk '/^worst slack min/ {print $$4}' $$report)" "$$(awk '/^tns min/ {print $$3}' $$report)"; \
	done; done; } > $@

$(VIEW_BUILD)/scan_chains.json $(VIEW_BUILD)/scan_chains.txt &: $(VIEW_CHAINS) $(VIEW_FINAL).v \
		$(VIEW_NAME)_shift.sdc $(VIEW_NAME)_capture.sdc scripts/scan_description.py
	python3 scripts/scan_description.py $(VIEW_CHAINS) $(VIEW_FINAL).v $(VIEW_NAME)_shift.sdc $(VIEW_NAME)_capture.sdc \
		$(VIEW_BUILD)/scan_chains.json $(VIEW_BUILD)/scan_chains.txt

# the run length comes from the memory test on the same netlist, where there is one
$(VIEW_BUILD)/bist.json: $(VIEW_FINAL).v rtl/ds_tap.sv scripts/bist_description.py $(wildcard $(BIST_LOG))
	@mkdir -p $(@D)
	python3 scripts/bist_description.py $(VIEW_FINAL).v rtl/ds_tap.sv $(BIST_LOG) > $@

$(VIEW_BUILD)/SHA256SUMS: $(VIEW_FILES)
	@{ echo "database $(VIEW_FINAL).def $$(sha256sum < $(VIEW_FINAL).def | cut -d' ' -f1)"; \
		echo "chains $(VIEW_CHAINS) $$(sha256sum < $(VIEW_CHAINS) | cut -d' ' -f1)"; } > $(VIEW_BUILD)/sources.txt
	cd $(VIEW_BUILD) && sha256sum $(patsubst $(VIEW_BUILD)/%,%,$(VIEW_FILES)) sources.txt > SHA256SUMS

# drop report and maps of the whole sign-off run, which must have run on this layout
views-ir:
	python3 scripts/ir_views.py $(SIGNOFF_RUN) $(VIEW_FINAL).def $(VIEW_BUILD)/ir

# the abstract against the layout, each mode's constraints alone with the hand-off netlist, and the
# scan description against the netlist
CHECK_WORK = $(VIEW_WORK)/checks
check_sdc = SDC=$(1) NETLIST=$(VIEW_NAME).v PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_sdc.tcl > $(2) 2>&1

check-views: $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_SDCS) $(VIEW_BUILD)/scan_chains.json
	python3 scripts/check_lef.py $(VIEW_NAME).lef $(VIEW_FINAL).def flow/settings.tcl
	@mkdir -p $(CHECK_WORK)
	@for mode in $(MODES); do \
		$(call check_sdc,$(VIEW_NAME)_$$mode.sdc,$(CHECK_WORK)/sdc_$$mode.log) \
			|| { grep -E "^SDC|WARNING|ERROR|Error" $(CHECK_WORK)/sdc_$$mode.log | tail -20; exit 1; }; \
		grep "^SDC" $(CHECK_WORK)/sdc_$$mode.log; \
	done

check-views-negative: $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_SDCS)
	@mkdir -p $(CHECK_WORK)
	awk '/^    LAYER M8 ;/ {skip = 1; next} /^    LAYER / || /^  END/ {skip = 0} !skip' $(VIEW_NAME).lef > $(CHECK_WORK)/open_m8.lef
	@if python3 scripts/check_lef.py $(CHECK_WORK)/open_m8.lef $(VIEW_FINAL).def flow/settings.tcl > $(CHECK_WORK)/lef_negative.log; then \
		echo "the LEF check passed an abstract without the M8 straps"; exit 1; fi
	@echo "the LEF check refused an abstract without the M8 straps: $$(grep '^FAIL M8' $(CHECK_WORK)/lef_negative.log)"
	@if $(call check_sdc,constraints/func.sdc,$(CHECK_WORK)/sdc_negative.log); then \
		echo "the SDC check passed the project's own constraints, which source a helper"; exit 1; fi
	@echo "the SDC check refused the project's constraints: $$(grep '^SDC FAIL' $(CHECK_WORK)/sdc_negative.log)"
	tclsh tests/dft/scan_chains.tcl break $(VIEW_CHAINS) $(VIEW_FINAL).v $(CHECK_WORK)/broken.v $(BROKEN_CHAIN)
	@if python3 scripts/scan_description.py $(VIEW_CHAINS) $(CHECK_WORK)/broken.v $(VIEW_NAME)_shift.sdc \
		$(VIEW_NAME)_capture.sdc $(CHECK_WORK)/broken.json $(CHECK_WORK)/broken.txt 2> $(CHECK_WORK)/scan_negative.log; then \
		echo "the scan description passed a netlist with a broken chain"; exit 1; fi
	@echo "the scan description refused a broken chain: $$(head -1 $(CHECK_WORK)/scan_negative.log)"

# The abstract and each model stand in for the block in a top, and their port timing is compared with
# the routed block's at the same corner. doc/integration.rst gives the reasons for both limits.
ABSTRACT_OPTIMISM = 2
ABSTRACT_PESSIMISM = 20
ABSTRACT_WORK = $(VIEW_WORK)/abstract_timing
ABSTRACT_CASES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
port_timing = SIDE=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(VIEW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) TABLE=$(4) \
	openroad -exit -no_splash -threads $(THREADS) scripts/port_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

define abstract_timing
$(ABSTRACT_WORK)/block_$(1)_$(2).tsv: $(VIEW_NAME).v $(VIEW_NAME)_$(2).spef $(VIEW_NAME)_$(1).sdc scripts/port_timing.tcl
	@mkdir -p $$(@D)
	$$(call port_timing,block,$(1),$(2),$$@)
$(ABSTRACT_WORK)/model_$(1)_$(2).tsv: $(VIEW_NAME).lef $(VIEW_NAME)_$(1)_$(2).lib $(VIEW_NAME)_$(1).sdc scripts/port_timing.tcl
	@mkdir -p $$(@D)
	$$(call port_timing,model,$(1),$(2),$$@)
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call abstract_timing,$(mode),$(corner)))))

# $(call compare_ports,BLOCK_CASE,MODEL_CASE,MODE)
compare_ports = python3 scripts/compare_port_timing.py $(ABSTRACT_WORK)/block_$(1).tsv $(ABSTRACT_WORK)/model_$(2).tsv \
	$(VIEW_NAME)_$(3).sdc $(ABSTRACT_OPTIMISM) $(ABSTRACT_PESSIMISM) $(ABSTRACT_WORK)/compare_$(2)_on_$(1).tsv

check-abstract: $(foreach case,$(ABSTRACT_CASES),$(ABSTRACT_WORK)/block_$(case).tsv $(ABSTRACT_WORK)/model_$(case).tsv)
	@failed=0; for case in $(ABSTRACT_CASES); do \
		echo "=== $$case"; \
		$(call compare_ports,$${case},$${case},$${case%_*}) || failed=1; \
	done; exit $$failed

# the fast model against the slow block, as a top that took the wrong corner's view would see it
check-abstract-negative: $(ABSTRACT_WORK)/block_func_SS.tsv $(ABSTRACT_WORK)/model_func_FF.tsv
	@if $(call compare_ports,func_SS,func_FF,func) > $(ABSTRACT_WORK)/negative.log; then \
		echo "the comparison passed the fast model against the slow block"; exit 1; fi
	@echo "the comparison refused the fast model against the slow block: $$(tail -1 $(ABSTRACT_WORK)/negative.log)"

# the abstract's pins against the frozen pins of release 1.2, or the LEF or pin list that PINS_REFERENCE names
PINS_REFERENCE ?= flow/pins_frozen.txt
.PHONY: check-pins check-pins-negative

check-pins: $(VIEW_NAME).lef
	@if [ -z "$(PINS_REFERENCE)" ] || [ ! -f "$(PINS_REFERENCE)" ]; then \
		echo "check-pins: no reference pins at '$(PINS_REFERENCE)'"; exit 1; fi
	python3 scripts/compare_lef_pins.py $< $(PINS_REFERENCE)

check-pins-negative: $(VIEW_NAME).lef
	@if [ -z "$(PINS_REFERENCE)" ] || [ ! -f "$(PINS_REFERENCE)" ]; then \
		echo "check-pins-negative: no reference pins at '$(PINS_REFERENCE)'"; exit 1; fi
	@mkdir -p $(CHECK_WORK)
	python3 tests/cases/swap_lef_pins.py $< $(CHECK_WORK)/swapped_pins.lef 'xb_fwd_data[0]' 'xb_fwd_data[1]'
	@if python3 scripts/compare_lef_pins.py $(CHECK_WORK)/swapped_pins.lef $(PINS_REFERENCE) > $(CHECK_WORK)/pins_negative.log; then \
		echo "the pin comparison passed two exchanged pins"; exit 1; fi
	@grep -q "^FAIL pin order on the north edge differs" $(CHECK_WORK)/pins_negative.log || { cat $(CHECK_WORK)/pins_negative.log; exit 1; }
	@echo "the pin comparison refused two exchanged pins: $$(tail -1 $(CHECK_WORK)/pins_negative.log)"
