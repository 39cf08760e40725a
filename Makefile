# physical design: synthesis through placement, and its checks

FLOW_BUILD ?= build/flow
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
DESIGN_TOP ?= dir_slice
PENDING_ENTRIES ?=
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC = constraints/func.sdc
SDC_SYNTH = constraints/synth.sdc
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
SYNTH_RTL = $(addprefix $(FLOW_BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))
FLOW_COMMON = flow/settings.tcl flow/libs.tcl flow/supplies.tcl flow/rc.tcl flow/read_stage.tcl $(CONSTRAINTS) $(filter-out tools/hooks/eco_%.tcl,$(wildcard tools/hooks/*.tcl))

include tools/tools.mk
include mk/dft.mk
include model/model.mk

.PHONY: synth floorplan place timing check-floorplan check-floorplan-negative check-bumps check-bumps-negative flow-ci equiv FORCE

synth: $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
floorplan: $(FLOW_BUILD)/scan/scan.def
place: $(FLOW_BUILD)/detail_place/detail_place.def
timing: $(FLOW_BUILD)/timing/timing.rpt

# a stage reruns only when the content of its inputs changes, because its stamp holds their sums and
# is rewritten only when they differ
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha1sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(PENDING_ENTRIES))
# synthesis reads a copy of the RTL, which the equivalence check reads too
$(FLOW_BUILD)/synth/$(DESIGN_TOP).v: $(FLOW_BUILD)/stamps/synth
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	$(call synthesize,$(@D))

$(FLOW_BUILD)/stamps/floorplan: FORCE | $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
	$(call stamp,$| $(FLOW_COMMON) flow/floorplan.tcl flow/pins_frozen.txt flow/pdn.tcl flow/spares.tcl flow/scan_cells.tcl)
$(FLOW_BUILD)/floorplan/floorplan.def: $(FLOW_BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(call layout,flow/floorplan.tcl,$(FLOW_BUILD)/synth/$(DESIGN_TOP).v,$(@D))

$(FLOW_BUILD)/stamps/scan: FORCE | $(FLOW_BUILD)/floorplan/floorplan.def
	$(call stamp,$| $(FLOW_COMMON) flow/scan_swap.tcl flow/scan_cells.tcl)
$(FLOW_BUILD)/scan/scan.def: $(FLOW_BUILD)/stamps/scan
	@mkdir -p $(@D)
	$(call layout,flow/scan_swap.tcl,$(FLOW_BUILD)/floorplan/floorplan.def,$(@D))

$(FLOW_BUILD)/stamps/global_place: FORCE | $(FLOW_BUILD)/scan/scan.def
	$(call stamp,$| $(FLOW_COMMON) flow/global_place.tcl)
$(FLOW_BUILD)/global_place/global_place.def: $(FLOW_BUILD)/stamps/global_place
	@mkdir -p $(@D)
	$(call layout,flow/global_place.tcl,$(FLOW_BUILD)/scan/scan.def,$(@D))
$(FLOW_BUILD)/global_place/global_place.v: $(FLOW_BUILD)/global_place/global_place.def ;

$(FLOW_BUILD)/stamps/detail_place: FORCE | $(FLOW_BUILD)/scan_stitch/scan_stitch.def
	$(call stamp,$| $(FLOW_COMMON) flow/detail_place.tcl flow/version_ties.tcl flow/report.tcl)
$(FLOW_BUILD)/detail_place/detail_place.def: $(FLOW_BUILD)/stamps/detail_place
	@mkdir -p $(@D)
	$(call layout,flow/detail_place.tcl,$(FLOW_BUILD)/scan_stitch/scan_stitch.def,$(@D))

$(FLOW_BUILD)/stamps/timing: FORCE | $(FLOW_BUILD)/detail_place/detail_place.def
	$(call stamp,$| $(FLOW_COMMON) flow/timing.tcl flow/report.tcl)
$(FLOW_BUILD)/timing/timing.rpt: $(FLOW_BUILD)/stamps/timing
	@mkdir -p $(@D)
	$(call layout,flow/timing.tcl,$(FLOW_BUILD)/detail_place/detail_place.def,$(@D))
	@grep -E "^(worst slack|tns)" $(@D)/run.log

# clock tree, routing, fill and the final layout
.PHONY: cts route final gds picture check-clock check-clock-negative

FINAL = $(FLOW_BUILD)/final/$(DESIGN_TOP)
cts: $(FLOW_BUILD)/cts/cts.def
route: $(FLOW_BUILD)/route/route.def
final: $(FINAL).def
gds: $(FINAL).gds
picture: $(FLOW_BUILD)/final/layout.png

$(FLOW_BUILD)/stamps/cts: FORCE | $(FLOW_BUILD)/detail_place/detail_place.def
	$(call stamp,$| $(FLOW_COMMON) flow/cts.tcl flow/clock.tcl flow/report.tcl)
$(FLOW_BUILD)/cts/cts.def: $(FLOW_BUILD)/stamps/cts
	@mkdir -p $(@D)
	$(call layout,flow/cts.tcl,$(FLOW_BUILD)/detail_place/detail_place.def,$(@D))
	@grep -E "^(cts:|clock trunks|worst slack|tns)" $(@D)/run.log

# hold of the reset ports in the scan modes, which only the capture constraints time
$(FLOW_BUILD)/stamps/reset_hold: FORCE | $(FLOW_BUILD)/cts/cts.def
	$(call stamp,$| $(FLOW_COMMON) flow/reset_hold.tcl flow/clock.tcl)
$(FLOW_BUILD)/reset_hold/reset_hold.def: $(FLOW_BUILD)/stamps/reset_hold
	@mkdir -p $(@D)
	$(call layout,flow/reset_hold.tcl,$(FLOW_BUILD)/cts/cts.def,$(@D),constraints/capture.sdc)
	@grep -E "^(worst slack|tns)" $(@D)/run.log

$(FLOW_BUILD)/stamps/route: FORCE | $(FLOW_BUILD)/reset_hold/reset_hold.def
	$(call stamp,$| $(FLOW_COMMON) flow/route.tcl flow/clock.tcl flow/report.tcl)
$(FLOW_BUILD)/route/route.def: $(FLOW_BUILD)/stamps/route
	@mkdir -p $(@D)
	$(call layout,flow/route.tcl,$(FLOW_BUILD)/reset_hold/reset_hold.def,$(@D))
	@grep -E "GRT-9011|Number of violations" $(@D)/run.log | tail -2
$(FLOW_BUILD)/route/route.v: $(FLOW_BUILD)/route/route.def ;

$(FLOW_BUILD)/stamps/final: FORCE | $(FLOW_BUILD)/route/route.def
	$(call stamp,$| $(FLOW_COMMON) flow/final.tcl flow/clock.tcl flow/report.tcl)
$(FINAL).def: $(FLOW_BUILD)/stamps/final
	@mkdir -p $(@D)
	$(call layout,flow/final.tcl,$(FLOW_BUILD)/route/route.def,$(@D))
	@grep -E "^(final:|worst slack|tns)" $(@D)/run.log
$(FINAL).v: $(FINAL).def ;

# the kit's cells and macros are merged into the routed layout; a macro without a layout stays a black box
$(FINAL).gds: $(FINAL).def scripts/merge_gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ klayout -zz -r scripts/merge_gds.py > $(@D)/gds.log 2>&1 \
		|| { tail -20 $(@D)/gds.log; exit 1; }
	@tail -3 $(@D)/gds.log

# the picture names the database it was drawn from; PICTURE_DEF may name another build's layout
PICTURE_DEF ?= $(FINAL).def
PICTURE_CAPTION ?= $(PICTURE_DEF) at commit $(shell git rev-parse --short HEAD)
$(FLOW_BUILD)/final/layout.png: $(PICTURE_DEF) scripts/layout_picture.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PICTURE_DEF) IMAGE=$@ CAPTION="$(PICTURE_CAPTION)" \
		klayout -zz -r scripts/layout_picture.py > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	@tail -3 $(@D)/picture.log
	cp $@ doc/layout.png

# insertion and skew of the core tree, and a skew limit that the check must refuse
CHECK_CLOCK_DEF ?= $(FINAL).def
CLOCK_CORNER ?= SS
check_clock = CLOCK_DEF=$(1) CLOCK_CORNER=$(CLOCK_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) $(2) openroad -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl

check-clock: $(CHECK_CLOCK_DEF)
	@$(call check_clock,$<) > $(FLOW_BUILD)/clock_check.log 2>&1 || { grep -E "^(clock|PASS|FAIL|     )" $(FLOW_BUILD)/clock_check.log; exit 1; }
	@grep -E "^(clock|PASS|FAIL|     )" $(FLOW_BUILD)/clock_check.log

check-clock-negative: $(CHECK_CLOCK_DEF)
	@if $(call check_clock,$<,SKEW_LIMIT=10) > $(FLOW_BUILD)/clock_negative.log 2>&1; \
	then echo "the clock check passed a skew limit of 10 ps"; exit 1; \
	fi
	@grep -q "^FAIL skew" $(FLOW_BUILD)/clock_negative.log || { tail -20 $(FLOW_BUILD)/clock_negative.log; exit 1; }
	@echo "the clock check refused a skew limit of 10 ps: $$(grep '^FAIL' $(FLOW_BUILD)/clock_negative.log)"

# continuous integration: synthesis through global placement, its checks and the equivalence proof
$(FLOW_BUILD)/stamps/ci_checks: FORCE | $(FLOW_BUILD)/scan_stitch/scan_stitch.def
	$(call stamp,$| $(FLOW_COMMON) flow/ci_checks.tcl)
# the constraints of every mode are checked; macros and the grid once, with the first
MODES = func shift capture bist
$(FLOW_BUILD)/ci_checks/passed: $(FLOW_BUILD)/stamps/ci_checks
	@for mode in $(MODES); do \
		mkdir -p $(@D)/$$mode; \
		$(call layout,flow/ci_checks.tcl,$(FLOW_BUILD)/scan_stitch/scan_stitch.def,$(@D)/$$mode,constraints/$$mode.sdc); \
		tail -1 $(@D)/$$mode/run.log; \
	done
	@touch $@

EQUIV_NETLIST ?= $(FLOW_BUILD)/scan_stitch/scan_stitch.v
$(FLOW_BUILD)/stamps/equiv: FORCE | $(EQUIV_NETLIST)
	$(call stamp,$(EQUIV_NETLIST) $(SYNTH_RTL) tools/equivalence.sh,$(SYNTH_RTL))
$(FLOW_BUILD)/equiv/passed: $(FLOW_BUILD)/stamps/equiv
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call equivalence,$(EQUIV_NETLIST),$(@D))
	@touch $@

equiv: $(FLOW_BUILD)/equiv/passed
flow-ci: $(FLOW_BUILD)/ci_checks/passed $(FLOW_BUILD)/equiv/passed

# floorplan and scan targets, and a wrong settings file that the check must refuse
check_floorplan = PLATFORM_DIR=$(PLATFORM_DIR) PLACED_DEF=$(1) FLOORPLAN_DEF=$(2) SETTINGS=$(3) \
	openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

CHECK_PLACED_DEF ?= $(FLOW_BUILD)/scan_stitch/scan_stitch.def

check-floorplan: $(CHECK_PLACED_DEF)
	$(call check_floorplan,$(CHECK_PLACED_DEF),$(FLOW_BUILD)/scan/scan.def,flow/settings.tcl)

check-floorplan-negative: $(FLOW_BUILD)/scan/scan.def
	@if $(call check_floorplan,$(FLOW_BUILD)/scan/scan.def,$(FLOW_BUILD)/scan/scan.def,tests/cases/floorplan_wrong_settings.tcl) \
		> $(FLOW_BUILD)/scan/negative.log 2>&1; \
	then echo "check_floorplan passed a wrong settings file"; exit 1; \
	else echo "check_floorplan refused the wrong settings: $$(grep -c '^FAIL' $(FLOW_BUILD)/scan/negative.log) failures"; fi

# every bump of the map lands on straps of its own rail, and sign-off feeds the grid at them
BUMP_DEF ?= $(FLOW_BUILD)/scan/scan.def

check-bumps: $(BUMP_DEF)
	python3 scripts/bump_map.py check $(BUMP_DEF) signoff/dir_slice.toml

check-bumps-negative: $(BUMP_DEF)
	@if python3 scripts/bump_map.py check $(BUMP_DEF) signoff/dir_slice.toml --shift 0 30 > $(FLOW_BUILD)/bumps_negative.log; \
	then echo "the bump check passed a map moved off the grid"; exit 1; fi
	@grep -q "^bump R2C5 (VSS) at 269.26 149.26: no M9 strap" $(FLOW_BUILD)/bumps_negative.log \
		|| { cat $(FLOW_BUILD)/bumps_negative.log; exit 1; }
	@echo "the bump check refused a map moved 30 um north: $$(tail -1 $(FLOW_BUILD)/bumps_negative.log)"

FORCE:

# continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

include mk/views.mk
include mk/eco.mk
include mk/signoff.mk
include mk/records.mk
include mk/bench.mk
