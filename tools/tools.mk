# synthesis, layout and equivalence tools; the Makefile reaches them only through these variables

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# $(call synthesize,OUT_DIR)
synthesize = SYNTH_OUT=$(1) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) \
	RTL_FILES="$(abspath $(SYNTH_RTL))" SYNTH_SDC=$(SDC_SYNTH) PENDING_ENTRIES=$(PENDING_ENTRIES) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/run.log 2>&1 || { tail -40 $(1)/run.log; exit 1; }

# $(call layout,SCRIPT,IN,OUT_DIR[,SDC]); the tool takes OpenROAD's commands, and the flow sources
# the steps that need its own from tools/hooks
layout = FLOW_SCRIPTS=flow LAYOUT_HOOKS=tools/hooks PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) SDC=$(or $(4),$(SDC_FUNC)) \
	STAGE_IN=$(2) STAGE_OUT=$(3) NETLIST=$(2) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit $(1) > $(3)/run.log 2>&1 || { tail -40 $(3)/run.log; exit 1; }

# $(call equivalence,NETLIST,OUT_DIR)
equivalence = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_TOP=$(DESIGN_TOP) \
	RTL_FILES="$(abspath $(SYNTH_RTL))" SYNTH_OUT=$(abspath $(FLOW_BUILD)/synth) \
	bash tools/equivalence.sh $(abspath $(1)) $(abspath $(2)) > $(2)/run.log 2>&1 || { tail -40 $(2)/run.log; exit 1; }

# versions for tools/README.rst
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(EQUIV_TOOL) --version
	@poppy --version
