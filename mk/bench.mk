# the testbench's runs at other sizes of the pending table, in RTL simulation

BENCH_BUILD ?= build/bench-sizes
BENCH_SIZES = 48 64
BENCH_CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
BENCH_SOURCES = $(BENCH_CELL_MODELS) $(wildcard rtl/models/*.v tb/models/*.v) $(RTL_FILES) tb/ds_ref_pkg.sv \
	tb/dir_slice_tb.sv

# the runs of design.json, with their spaces held as ~ so that each is one word
BENCH_PLUSARGS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "~") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LOGS = $(foreach size,$(BENCH_SIZES),$(foreach run,$(shell seq $(words $(BENCH_PLUSARGS))),$(BENCH_BUILD)/$(size)/run$(run).log))

.PHONY: bench-sizes

bench-sizes: $(BENCH_LOGS)
	@echo "bench-sizes: $(words $(BENCH_LOGS)) runs passed at $(BENCH_SIZES) pending entries"

# The testbench's parameter sets the table size, and a configuration hands it to the slice, since the
# testbench itself must not set the slice's parameters (sign-off also runs it on netlists, which have none).
$(BENCH_BUILD)/bench_size.sv:
	@mkdir -p $(@D)
	@printf '%s\n' 'config bench_size;' '  design work.dir_slice_tb;' \
		'  instance dir_slice_tb.dut use #(.PENDING_ENTRIES(dir_slice_tb.PENDING_ENTRIES));' 'endconfig' > $@

$(BENCH_BUILD)/files.f: $(BENCH_SOURCES) $(BENCH_BUILD)/bench_size.sv
	@printf '%s\n' $(abspath $^) > $@

# A run passes when the simulator exits cleanly, the testbench reports the size asked for and its last
# verdict is BENCH PASS.
$(BENCH_BUILD)/%.log: $(BENCH_BUILD)/files.f design.json
	@mkdir -p $(@D)
	@size=$(firstword $(subst /, ,$*)); \
	args="$(subst ~, ,$(word $(subst run,,$(lastword $(subst /, ,$*))),$(BENCH_PLUSARGS)))"; \
	if $(call simulate_with,$<,bench_size,$@.new,$$args,PENDING_ENTRIES=$$size) \
		&& grep -q "^run .* $$size pending entries" $@.new \
		&& [ "$$(grep '^BENCH' $@.new | tail -1)" = "BENCH PASS" ]; then \
		mv $@.new $@; echo "$$size entries, $$args: BENCH PASS"; \
	else \
		grep -E '^(ERROR|BENCH)' $@.new | head -20; echo "$$size entries, $$args: failed, see $@.new"; exit 1; \
	fi
