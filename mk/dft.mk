DFT_BUILD ?= build/dft
SCAN_STAGE = $(FLOW_BUILD)/scan_stitch
DFT_NETLIST ?= $(SCAN_STAGE)/scan_stitch.v
DFT_CHAINS ?= $(SCAN_STAGE)/chains.json
BROKEN_CHAIN = 5
STUCK_MACRO = u_tag1

include tools/sim.mk

.PHONY: scan-stitch check-scan-shift check-scan-shift-negative check-scan-reset check-scan-reset-negative \
	check-bist-netlist check-bist-netlist-negative check-xprop check-xprop-negative dft-checks bist-power workload-power \
	check-power-workloads check-power-workloads-negative

scan-stitch: $(SCAN_STAGE)/scan_stitch.def

$(FLOW_BUILD)/stamps/scan_stitch: FORCE | $(FLOW_BUILD)/global_place/global_place.def
	$(call stamp,$| $(FLOW_COMMON) flow/scan_stitch.tcl)
$(SCAN_STAGE)/scan_stitch.def: $(FLOW_BUILD)/stamps/scan_stitch
	@mkdir -p $(@D)
	$(call layout,flow/scan_stitch.tcl,$(FLOW_BUILD)/global_place/global_place.def,$(@D))
	@grep "^scan stitch" $(@D)/run.log
$(SCAN_STAGE)/scan_stitch.v $(SCAN_STAGE)/chains.json: $(SCAN_STAGE)/scan_stitch.def ;

# Simulation models. The kit's typical RVT models serve all three Vt, the
# project's clock gate model replaces the kit's, and the macros use the
# project's models, as sign-off does.
MODEL_DIR = $(DFT_BUILD)/models
KIT_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
	asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
CELL_MODELS = $(MODEL_DIR)/cells.v $(MODEL_DIR)/clock_gates.v

# the project's clock gate model serves the gates of every threshold
$(MODEL_DIR)/clock_gates.v: tb/models/ICGx1_ASAP7_75t_R.v
	@mkdir -p $(@D)
	{ cat $<; for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $<; done; } > $@
MACRO_MODELS = rtl/models/fakeram_256x128.v rtl/models/fakeram7_256x32.v rtl/models/fakeregfile_64x64.v

$(MODEL_DIR)/cells.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ | awk '/^module ICGx1_ASAP7_75t_R /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' > $@.rvt
	{ cat $@.rvt; for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $@.rvt; done; } > $@
	rm $@.rvt

# $(call file_list,LIST,SOURCES)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' +incdir+tests/dft +incdir+$(dir $(1)) $(2) > $(1)

# $(call show_failure,LOG)
show_failure = { grep -v '^warning' $(1) | tail -30; exit 1; }

# scan shift through every chain
$(DFT_BUILD)/scan/chains.svh: $(DFT_CHAINS) $(DFT_NETLIST) tests/dft/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh tests/dft/scan_chains.tcl parameters $(DFT_CHAINS) $(DFT_NETLIST) $@

check-scan-shift: $(DFT_BUILD)/scan/chains.svh $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/scan/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) tests/dft/scan_shift_tb.sv)
	@$(call simulate,$(DFT_BUILD)/scan/files.f,scan_shift_tb,$(DFT_BUILD)/scan/shift.log) \
		|| $(call show_failure,$(DFT_BUILD)/scan/shift.log)
	@grep -E '^(chain [0-9]|SCAN SHIFT)' $(DFT_BUILD)/scan/shift.log

check-scan-shift-negative: $(DFT_BUILD)/scan/chains.svh $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@mkdir -p $(DFT_BUILD)/scan_broken
	tclsh tests/dft/scan_chains.tcl break $(DFT_CHAINS) $(DFT_NETLIST) $(DFT_BUILD)/scan_broken/broken.v $(BROKEN_CHAIN)
	@cp $(DFT_BUILD)/scan/chains.svh $(DFT_BUILD)/scan_broken/
	@$(call file_list,$(DFT_BUILD)/scan_broken/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(DFT_BUILD)/scan_broken/broken.v tests/dft/scan_shift_tb.sv)
	@if $(call simulate,$(DFT_BUILD)/scan_broken/files.f,scan_shift_tb,$(DFT_BUILD)/scan_broken/shift.log); then \
		echo "the scan shift check passed a broken chain"; exit 1; fi
	@grep -q "SCAN SHIFT FAIL" $(DFT_BUILD)/scan_broken/shift.log
	@test "$$(grep -E '^chain [0-9]+:.* [1-9][0-9]* wrong' $(DFT_BUILD)/scan_broken/shift.log | cut -d: -f1)" = "chain $(BROKEN_CHAIN)" \
		|| { echo "the broken link did not fail chain $(BROKEN_CHAIN) alone"; exit 1; }
	@echo "the scan shift check refused a broken link: $$(grep -E '^chain $(BROKEN_CHAIN): [0-9]+ cells' $(DFT_BUILD)/scan_broken/shift.log)"

# reset asserted and released from the ports in two capture cycles
RESET_REGISTERS ?= tests/dft/reset_registers.txt
SCAN_RESET_SOURCES = +incdir+$(DFT_BUILD)/scan $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) tests/dft/scan_reset_tb.sv

$(DFT_BUILD)/scan/reset_cells.svh: $(DFT_CHAINS) $(RESET_REGISTERS) tests/dft/scan_chains.tcl
	@mkdir -p $(@D)
	tclsh tests/dft/scan_chains.tcl reset $(DFT_CHAINS) $(RESET_REGISTERS) $@

check-scan-reset: $(DFT_BUILD)/scan/chains.svh $(DFT_BUILD)/scan/reset_cells.svh $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/scan_reset/files.f,$(SCAN_RESET_SOURCES))
	@$(call simulate,$(DFT_BUILD)/scan_reset/files.f,scan_reset_tb,$(DFT_BUILD)/scan_reset/reset.log) \
		|| $(call show_failure,$(DFT_BUILD)/scan_reset/reset.log)
	@grep -E '^(u_|axi ready|SCAN RESET)' $(DFT_BUILD)/scan_reset/reset.log

# With test_mode held low the netlist is the design before the bypass, whose synchronizers hold the
# reset for two more cycles. Every register that leaves its reset value in the second cycle must fail.
check-scan-reset-negative: $(DFT_BUILD)/scan/chains.svh $(DFT_BUILD)/scan/reset_cells.svh $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/scan_reset_negative/files.f,$(SCAN_RESET_SOURCES))
	@if $(call simulate,$(DFT_BUILD)/scan_reset_negative/files.f,scan_reset_tb,$(DFT_BUILD)/scan_reset_negative/reset.log,+test_mode_low); then \
		echo "the scan reset check passed with the synchronizers in the reset path"; exit 1; fi
	@grep -q "SCAN RESET FAIL" $(DFT_BUILD)/scan_reset_negative/reset.log
	@! grep -E '^u_.*, wrong$$' $(DFT_BUILD)/scan_reset_negative/reset.log \
		|| { echo "registers other than those held in reset failed"; exit 1; }
	@test "$$(grep -c 'still in reset$$' $(DFT_BUILD)/scan_reset_negative/reset.log)" = \
		"$$(sed -n 's/^\([0-9]*\) registers leave their reset value.*/\1/p' $(DFT_BUILD)/scan_reset_negative/reset.log)" \
		|| { echo "not every register released in the second cycle was held in reset"; exit 1; }
	@echo "the scan reset check refused the synchronizers in the reset path: $$(grep -o 'SCAN RESET FAIL.*' $(DFT_BUILD)/scan_reset_negative/reset.log)"
	@grep -E 'still in reset$$|^axi ready' $(DFT_BUILD)/scan_reset_negative/reset.log

# memory test started and read through the TAP
check-bist-netlist: $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/bist/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) tests/dft/bist_netlist_tb.sv)
	@$(call simulate,$(DFT_BUILD)/bist/files.f,bist_netlist_tb,$(DFT_BUILD)/bist/bist.log) \
		|| $(call show_failure,$(DFT_BUILD)/bist/bist.log)
	@grep -E '^(FIGURE|BIST)' $(DFT_BUILD)/bist/bist.log

check-bist-netlist-negative: $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/bist_stuck/files.f,$(CELL_MODELS) tests/dft/stuck_ram_256x128.sv \
		$(filter-out %/fakeram_256x128.v,$(MACRO_MODELS)) $(DFT_NETLIST) tests/dft/bist_netlist_tb.sv)
	@if $(call simulate,$(DFT_BUILD)/bist_stuck/files.f,bist_netlist_tb,$(DFT_BUILD)/bist_stuck/bist.log,+stuck_macro=$(STUCK_MACRO)); then \
		echo "memory test passed a macro with a stuck bit"; exit 1; fi
	@grep -q "^macro $(STUCK_MACRO) failed, first at address 0x5a" $(DFT_BUILD)/bist_stuck/bist.log \
		|| { echo "memory test did not name $(STUCK_MACRO) at 0x5a"; exit 1; }
	@test "$$(grep -c '^macro .* failed' $(DFT_BUILD)/bist_stuck/bist.log)" = 1 \
		|| { echo "memory test flagged macros other than $(STUCK_MACRO)"; exit 1; }
	@echo "memory test refused a stuck bit: $$(grep '^macro $(STUCK_MACRO)' $(DFT_BUILD)/bist_stuck/bist.log)"

# Power of the two sustained workloads, each from sign-off's own power check over the window that its run
# prints: back-to-back lookups in func, the memory test's march in bist. The sign-off configuration names
# the files of the layout, so POWER_CONFIG can point at a copy for another build.
POWER_CONFIG ?= signoff/dir_slice.toml
POWER_LIMITS = signoff/dir_slice.limits.toml
POWER_BUILD ?= build/power
POWER_LAYOUT ?= $(FLOW_BUILD)/final/$(DESIGN_TOP).def
POWER_INPUTS = $(POWER_CONFIG) $(POWER_LIMITS) design.json $(RTL_FILES) $(MACRO_MODELS) tb/ds_ref_pkg.sv \
	tb/dir_slice_tb.sv $(POWER_LAYOUT)
workload_power = -D power_test=workload -D power_mode=func -D power_window=lookup
bist_power = -D power_test=bist -D power_mode=bist -D power_window=march

# $(call power_run,NAME,VARS): one sign-off power check, which fails the target unless it passes
power_run = mkdir -p $(POWER_BUILD) && signoff run $(POWER_CONFIG) --only power $(2) -j $(THREADS) --out $(POWER_BUILD)/$(1) \
	> $(POWER_BUILD)/$(1).log 2>&1; grep -q '^PASS  power' $(POWER_BUILD)/$(1).log || { tail -20 $(POWER_BUILD)/$(1).log; exit 1; }; \
	grep -E '^(PASS  power|figures)' $(POWER_BUILD)/$(1).log

$(POWER_BUILD)/workload/report.json: $(POWER_INPUTS)
	@$(call power_run,workload,$(workload_power))

$(POWER_BUILD)/bist/report.json: $(POWER_INPUTS)
	@$(call power_run,bist,$(bist_power))

workload-power: $(POWER_BUILD)/workload/report.json
bist-power: $(POWER_BUILD)/bist/report.json

# static drop is judged at the run that [power] names, which must be the heavier
check-power-workloads: $(POWER_BUILD)/workload/report.json $(POWER_BUILD)/bist/report.json
	python3 scripts/compare_power.py $(POWER_CONFIG) $^

check-power-workloads-negative: $(POWER_BUILD)/workload/report.json $(POWER_BUILD)/bist/report.json
	@mkdir -p $(POWER_BUILD)/swapped
	python3 tests/cases/swap_power.py $^ $(POWER_BUILD)/swapped/workload.json $(POWER_BUILD)/swapped/bist.json
	@if python3 scripts/compare_power.py $(POWER_CONFIG) $(POWER_BUILD)/swapped/workload.json $(POWER_BUILD)/swapped/bist.json; then \
		echo "the comparison passed with the two powers swapped"; exit 1; fi
	@echo "the comparison refused the two powers swapped"

# no control output unknown after reset
check-xprop: $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/xprop/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) tests/dft/xprop_tb.sv)
	@$(call simulate,$(DFT_BUILD)/xprop/files.f,xprop_tb,$(DFT_BUILD)/xprop/xprop.log) \
		|| $(call show_failure,$(DFT_BUILD)/xprop/xprop.log)
	@grep '^XPROP' $(DFT_BUILD)/xprop/xprop.log

check-xprop-negative: $(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST)
	@$(call file_list,$(DFT_BUILD)/xprop_negative/files.f,$(CELL_MODELS) $(MACRO_MODELS) $(DFT_NETLIST) tests/dft/xprop_tb.sv)
	@if $(call simulate,$(DFT_BUILD)/xprop_negative/files.f,xprop_tb,$(DFT_BUILD)/xprop_negative/xprop.log,+skip_ctrl_reset); then \
		echo "the reset check passed a design whose control reset was never asserted"; exit 1; fi
	@grep -q "is unknown" $(DFT_BUILD)/xprop_negative/xprop.log
	@echo "the reset check refused a missing control reset: $$(grep -o 'XPROP FAIL.*' $(DFT_BUILD)/xprop_negative/xprop.log)"
	@grep "unknown in" $(DFT_BUILD)/xprop_negative/xprop.log

dft-checks: check-scan-shift check-scan-shift-negative check-scan-reset check-scan-reset-negative check-bist-netlist check-bist-netlist-negative check-xprop check-xprop-negative

# VERSION read through the AXI port, then each bit read with its tie net forced to the other value
.PHONY: check-version check-version-negative
VERSION_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
UNFORCED_VERSION_BIT = 9
VERSION_SOURCES = $(CELL_MODELS) $(MACRO_MODELS) $(VERSION_NETLIST) tests/dft/version_tb.sv

check-version: $(CELL_MODELS) $(MACRO_MODELS) $(VERSION_NETLIST)
	@$(call file_list,$(DFT_BUILD)/version/files.f,$(VERSION_SOURCES))
	@$(call simulate,$(DFT_BUILD)/version/files.f,version_tb,$(DFT_BUILD)/version/version.log) \
		|| $(call show_failure,$(DFT_BUILD)/version/version.log)
	@grep '^VERSION' $(DFT_BUILD)/version/version.log

# A bit whose tie net does not reach the read data reads unchanged, as when its force is left out.
check-version-negative: $(CELL_MODELS) $(MACRO_MODELS) $(VERSION_NETLIST)
	@$(call file_list,$(DFT_BUILD)/version_negative/files.f,$(VERSION_SOURCES))
	@if $(call simulate,$(DFT_BUILD)/version_negative/files.f,version_tb,$(DFT_BUILD)/version_negative/version.log,+skip_force=$(UNFORCED_VERSION_BIT)); then \
		echo "the VERSION check passed with bit $(UNFORCED_VERSION_BIT) left unforced"; exit 1; fi
	@grep -q "VERSION FAIL" $(DFT_BUILD)/version_negative/version.log
	@test "$$(grep -E '^bit [0-9]+:.*wrong$$' $(DFT_BUILD)/version_negative/version.log | cut -d: -f1)" = "bit $(UNFORCED_VERSION_BIT)" \
		|| { echo "bits other than bit $(UNFORCED_VERSION_BIT) failed"; exit 1; }
	@echo "the VERSION check refused bit $(UNFORCED_VERSION_BIT) left unforced: $$(grep '^bit $(UNFORCED_VERSION_BIT):' $(DFT_BUILD)/version_negative/version.log)"
