# reports behind the run records

.PHONY: cell-growth

# cell kinds from synthesis to the routed netlist; GROWTH_BUILD may name another build's flow folder
GROWTH_BUILD ?= $(FLOW_BUILD)
GROWTH_STAGES = scan global_place scan_stitch detail_place cts route
GROWTH_NETLISTS = $(GROWTH_BUILD)/synth/$(DESIGN_TOP).v \
	$(foreach stage,$(GROWTH_STAGES),$(GROWTH_BUILD)/$(stage)/$(stage).v) $(GROWTH_BUILD)/final/$(DESIGN_TOP).v
GROWTH_REPORT ?= $(FLOW_BUILD)/cell_growth.txt

$(foreach stage,scan detail_place cts,$(eval $(FLOW_BUILD)/$(stage)/$(stage).v: $(FLOW_BUILD)/$(stage)/$(stage).def ;))

cell-growth: $(GROWTH_NETLISTS) scripts/cell_growth.py
	@mkdir -p $(dir $(GROWTH_REPORT))
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/cell_growth.py $(GROWTH_NETLISTS) > $(GROWTH_REPORT)
	@cat $(GROWTH_REPORT)
