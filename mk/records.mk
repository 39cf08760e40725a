# reports behind the run records: cell growth by stage, the worst paths of the routed layout, the
# power of the sustained workloads by group of cells and the standard-cell area

.PHONY: cell-growth worst-paths power-split power-split-negative cell-area

# cell kinds from synthesis to the routed netlist; GROWTH_BUILD may name another build's flow folder
GROWTH_BUILD ?= $(FLOW_BUILD)
GROWTH_STAGES = scan global_place scan_stitch detail_place cts reset_hold route
GROWTH_NETLISTS = $(GROWTH_BUILD)/synth/$(DESIGN_TOP).v \
	$(foreach stage,$(GROWTH_STAGES),$(GROWTH_BUILD)/$(stage)/$(stage).v) $(GROWTH_BUILD)/final/$(DESIGN_TOP).v
GROWTH_REPORT ?= $(FLOW_BUILD)/cell_growth.txt

$(foreach stage,scan detail_place cts reset_hold,$(eval $(FLOW_BUILD)/$(stage)/$(stage).v: $(FLOW_BUILD)/$(stage)/$(stage).def ;))

cell-growth: $(GROWTH_NETLISTS) scripts/cell_growth.py
	@mkdir -p $(dir $(GROWTH_REPORT))
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/cell_growth.py $(GROWTH_NETLISTS) > $(GROWTH_REPORT)
	@cat $(GROWTH_REPORT)

# five worst setup paths at SS and hold paths at FF in every mode, and the worst of each kind of start and
# end, on the SPEF of the hand-off views
WORST_DEF ?= $(FINAL).def
WORST_VIEWS ?= $(VIEW_BUILD)
WORST_BUILD ?= $(FLOW_BUILD)/worst_paths
WORST_CORNERS = SS FF
WORST_REPORTS = $(foreach corner,$(WORST_CORNERS),$(foreach mode,$(MODES),$(WORST_BUILD)/$(mode)_$(corner).rpt))

$(WORST_BUILD)/%.rpt: $(WORST_DEF) $(foreach corner,$(WORST_CORNERS),$(WORST_VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
		scripts/worst_paths.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	DEF=$(WORST_DEF) SPEF=$(WORST_VIEWS)/$(DESIGN_TOP)_$(lastword $(subst _, ,$*)).spef \
		SDC=constraints/$(firstword $(subst _, ,$*)).sdc CORNER=$(lastword $(subst _, ,$*)) REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_splash -threads $(THREADS) scripts/worst_paths.tcl > $(@:.rpt=.log) 2>&1 \
		|| { rm -f $@; tail -20 $(@:.rpt=.log); exit 1; }

worst-paths: $(WORST_REPORTS)
	@grep -h -A2 --no-group-separator -E "^[a-z]+ (SS|FF) (setup|hold) " $(WORST_REPORTS:.rpt=.log) > $(WORST_BUILD)/summary.txt
	@cat $(WORST_BUILD)/summary.txt

# power of each sustained workload by group of cells, from the instance table of its sign-off power run;
# SPLIT_RUNS may name the run folders of another build. The runs are not prerequisites, because their
# inputs reach back to the whole flow: make check-power-workloads first, and a missing run fails here.
SPLIT_RUNS ?= $(POWER_BUILD)/workload $(POWER_BUILD)/bist
SPLIT_BUILD ?= $(POWER_BUILD)/split
SPLIT_DROP ?= u_dir0.u_macro

power-split: scripts/power_split.py
	@mkdir -p $(SPLIT_BUILD)
	@for run in $(SPLIT_RUNS); do \
		name=$$(basename $$run); echo "$$run"; \
		python3 scripts/power_split.py $$run $(POWER_LIMITS) > $(SPLIT_BUILD)/$$name.txt; status=$$?; \
		cat $(SPLIT_BUILD)/$$name.txt; [ $$status -eq 0 ] || exit 1; \
	done

# the same table without one macro's row must miss the report's total
power-split-negative: scripts/power_split.py tests/cases/drop_power_rows.py
	python3 tests/cases/drop_power_rows.py $(firstword $(SPLIT_RUNS)) $(SPLIT_BUILD)/negative $(SPLIT_DROP)
	@if python3 scripts/power_split.py $(SPLIT_BUILD)/negative $(POWER_LIMITS); then \
		echo "the split passed without $(SPLIT_DROP)"; exit 1; fi
	@echo "the split refused the power table without $(SPLIT_DROP)"

# standard-cell area by LEF class at synthesis (the floorplan, which adds only taps and endcaps) and in
# the final layout; AREA_DEFS may name another build's DEFs, which are read as they are
AREA_DEFS ?= $(FLOW_BUILD)/floorplan/floorplan.def $(FINAL).def
AREA_BUILD ?= $(FLOW_BUILD)/cell_area
AREA_THREADS ?= 4

cell-area: scripts/cell_area.tcl
	@mkdir -p $(AREA_BUILD)
	@for def in $(AREA_DEFS); do \
		[ -f $$def ] || { echo "$$def is missing"; exit 1; }; \
		report=$(AREA_BUILD)/$$(basename $$def .def); echo "$$def"; \
		AREA_DEF=$$def PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads $(AREA_THREADS) \
			scripts/cell_area.tcl > $$report.log 2>&1 || { tail -20 $$report.log; exit 1; }; \
		sed -n '/^class /,$$p' $$report.log > $$report.txt; \
		grep -q '^standard cells' $$report.txt || { tail -20 $$report.log; exit 1; }; \
		cat $$report.txt; \
	done

# Windows of the die that sign-off's drc check covered over several draws, each a run of that check alone
# with a seed of its own (DRC_SEEDS), in a folder of its own. The runs are not prerequisites: make
# drc-draws runs them, a missing or failed draw fails drc-windows, and the union must reach DRC_SHARE.
# DRC_OTHER_DRAWS may add the output folders of other runs that included the check.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
DRC_CONFIG ?= signoff/dir_slice.toml
DRC_BUILD ?= build/drc_draws
DRC_SHARE ?= 0.9
DRC_JOBS ?= 2
DRC_PARALLEL ?= 4
DRC_OTHER_DRAWS ?=
DRC_DRAW_FOLDERS = $(DRC_OTHER_DRAWS) $(foreach seed,$(DRC_SEEDS),$(DRC_BUILD)/seed$(seed))

.PHONY: drc-draws drc-windows drc-windows-negative
drc-draws:
	@mkdir -p $(DRC_BUILD)
	@printf '%s\n' $(DRC_SEEDS) | xargs -P $(DRC_PARALLEL) -I{} sh -c \
		'signoff run $(DRC_CONFIG) --only drc --seed {} -j $(DRC_JOBS) --out $(DRC_BUILD)/seed{} > $(DRC_BUILD)/seed{}.log 2>&1'
	@grep -H -E '^(PASS|FAIL)  drc' $(DRC_BUILD)/seed*.log

DRC_DEF ?= $(FINAL).def
drc-windows: scripts/drc_windows.py
	DEF=$(DRC_DEF) $(PYTHON_EXE) scripts/drc_windows.py $(DRC_SHARE) $(DRC_DRAW_FOLDERS)

# one draw alone covers a fifth of the die, which the same share must refuse
drc-windows-negative: scripts/drc_windows.py
	@if $(PYTHON_EXE) scripts/drc_windows.py $(DRC_SHARE) $(firstword $(DRC_DRAW_FOLDERS)); then \
		echo "the window count passed one draw"; exit 1; fi
	@echo "the window count refused one draw against a share of $(DRC_SHARE)"
