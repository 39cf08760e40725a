# The project's ECO flow: a change to rtl/ and tb/, written as patches, applied to a copy and taken into
# the routed layout that make builds from rtl/. ECO_RTL_PATCH and ECO_TB_PATCH name the patches,
# ECO_SOURCES the registers whose fan-in cones the change replaces, ECO_CONFIG the change's sign-off
# configuration and ECO_RESET_REGISTERS its reset list for the scan reset check. Release 1.2 was made so
# on the release 1.1 layout; its patches and configuration are kept at its commit (README, Releases).
ECO_RTL_PATCH ?=
ECO_TB_PATCH ?=
ECO_SOURCES ?=
ECO_CONFIG ?=
ECO_RESET_REGISTERS ?= tests/dft/reset_registers.txt
# ECO_HOLD_WIRES = 1 fixes every wire but those of the changed nets, so that the router leaves them as
# they are; release 1.2 was routed so on the release 1.1 layout. On the release 1.3 layout the router then
# added metal to the held wires of 4,555 nets at the end of its run and stopped with 5,135 violations on
# them (runs/eco_release_1.3.rst), so by default the router may move the other wires too.
ECO_HOLD_WIRES ?= 0

ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(wildcard rtl/models/*.v))
ECO_TB = $(addprefix $(ECO_SRC)/,$(wildcard tb/*.sv) $(wildcard tb/models/*.v))

.PHONY: eco-sources

eco-sources: $(ECO_BUILD)/stamps/sources

# the copy is made again whenever rtl/, tb/ or a patch changes
$(ECO_BUILD)/stamps/sources: FORCE
	@if [ -z "$(ECO_RTL_PATCH)" ] || [ -z "$(ECO_SOURCES)" ]; then \
		echo "eco: give ECO_RTL_PATCH, ECO_SOURCES and, for its bench, ECO_TB_PATCH"; exit 1; fi
	$(call stamp,$(RTL_FILES) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv) $(wildcard tb/models/*.v) $(ECO_RTL_PATCH) $(ECO_TB_PATCH))
	@if [ ! -f $(ECO_SRC)/applied ] || [ $@ -nt $(ECO_SRC)/applied ]; then \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
		for p in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
			patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$p || exit 1; done && \
		touch $(ECO_SRC)/applied && echo "eco: patches applied in $(ECO_SRC)"; fi

# synthesis of the patched copy, with the script of the base layout
ECO_SYNTH = $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_FINAL = $(ECO_BUILD)/final/$(DESIGN_TOP)
ECO_SYNTH_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco eco-synth eco-gds print-eco-check-vars

eco-synth: $(ECO_SYNTH)
eco: $(ECO_FINAL).def
eco-gds: $(ECO_FINAL).gds

$(ECO_BUILD)/stamps/synth: FORCE | $(ECO_BUILD)/stamps/sources
	$(call stamp,$(ECO_SYNTH_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(PENDING_ENTRIES))
$(ECO_SYNTH): SYNTH_RTL = $(ECO_SYNTH_RTL)
$(ECO_SYNTH): $(ECO_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(call synthesize,$(@D))

# the layout netlist with the cones that read the changed registers taken from the new netlist
$(ECO_BUILD)/target/$(DESIGN_TOP).v: $(ECO_SYNTH) $(FINAL).v scripts/eco_target.py
	@mkdir -p $(@D)
	python3 scripts/eco_target.py $(FINAL).v $(ECO_SYNTH) $@ $(ECO_SOURCES)

# The ECO on the routed base layout, in three sessions: the netlist update, placement and scan
# stitching; routing of the changed nets with every other wire fixed; fill and the final checks.
ECO_STAGE = $(ECO_BUILD)/final
$(ECO_BUILD)/stamps/eco: FORCE | $(ECO_BUILD)/target/$(DESIGN_TOP).v $(FINAL).def
	$(call stamp,$| $(FLOW_BUILD)/scan_stitch/chains.json $(FLOW_COMMON) flow/eco.tcl flow/eco_route.tcl \
		flow/eco_final.tcl flow/clock.tcl flow/report.tcl scripts/eco_chains.py scripts/eco_wires.py \
		$(wildcard tools/hooks/eco_*.tcl),ECO_HOLD_WIRES=$(ECO_HOLD_WIRES))
$(ECO_FINAL).def: $(ECO_BUILD)/stamps/eco
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE)/edit $(ECO_STAGE)/route
	python3 scripts/eco_chains.py flops $(FLOW_BUILD)/scan_stitch/chains.json $(ECO_STAGE)/edit/chain_flops.txt
	ECO_NETLIST=$(ECO_BUILD)/target/$(DESIGN_TOP).v CHAIN_FLOPS=$(ECO_STAGE)/edit/chain_flops.txt \
		$(call layout,flow/eco.tcl,$(FINAL).def,$(ECO_STAGE)/edit)
	python3 scripts/eco_chains.py update $(FLOW_BUILD)/scan_stitch/chains.json $(ECO_STAGE)/edit/inserted.tsv \
		$(ECO_STAGE)/chains.json 0.02
	python3 scripts/eco_wires.py $(if $(filter 1,$(ECO_HOLD_WIRES)),fix,keep) $(ECO_STAGE)/edit/placed.def \
		$(ECO_STAGE)/edit/rerouted.txt $(ECO_STAGE)/route/fixed.def
	$(call layout,flow/eco_route.tcl,$(ECO_STAGE)/route/fixed.def,$(ECO_STAGE)/route)
	python3 scripts/eco_wires.py release $(ECO_STAGE)/route/routed.def $(FINAL).def $(ECO_STAGE)/route/released.def \
		$(ECO_STAGE)/edit/rerouted.txt
	$(call layout,flow/eco_final.tcl,$(ECO_STAGE)/route/released.def,$(ECO_STAGE))
	@grep -hE "^eco|^worst slack|^tns" $(ECO_STAGE)/edit/run.log $(ECO_STAGE)/run.log
$(ECO_FINAL).v $(ECO_BUILD)/final/chains.json: $(ECO_FINAL).def ;

$(ECO_FINAL).gds: $(ECO_FINAL).def scripts/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ klayout -zz -r scripts/merge_gds.py > $(@D)/gds.log 2>&1 \
		|| { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

# the project's own checks and the hand-off views, on the ECO layout
ECO_CHECK_VARS = DFT_BUILD=$(ECO_BUILD)/dft DFT_NETLIST=$(ECO_FINAL).v DFT_CHAINS=$(ECO_BUILD)/final/chains.json \
	VIEW_BUILD=$(ECO_BUILD)/views VIEW_WORK=$(ECO_BUILD)/views-work VIEW_FINAL=$(ECO_FINAL) \
	VIEW_CHAINS=$(ECO_BUILD)/final/chains.json BIST_LOG=$(ECO_BUILD)/dft/bist/bist.log \
	SIGNOFF_RUN=build/signoff/$(DESIGN_TOP)-eco POWER_CONFIG=$(ECO_CONFIG) POWER_BUILD=$(ECO_BUILD)/power POWER_LAYOUT=$(ECO_FINAL).def \
	RESET_REGISTERS=$(ECO_RESET_REGISTERS) CHECK_PLACED_DEF=$(ECO_FINAL).def BUMP_DEF=$(ECO_FINAL).def CHECK_CLOCK_DEF=$(ECO_FINAL).def

print-eco-check-vars:
	@echo $(ECO_CHECK_VARS)
