# times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

if {![info exists mode]} { set mode func }

if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1111
}
set tck_period 20000

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]

# control clock
# the gate is the only ICG whose instance path names the control clock, since inferred gates get names
# of their own from synthesis
set ctrl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *ctrl*]
set ctrl_gate_out [get_pins -of_objects $ctrl_gate -filter "direction == output"]
if {$mode eq "shift"} {
    # scan_en holds the gate open, so every core pulse passes
    create_generated_clock -name ctrl_clk -source [get_ports core_clk] -divide_by 1 $ctrl_gate_out
} else {
    # ctrl_phase opens the gate on every other core cycle
    create_generated_clock -name ctrl_clk -source [get_ports core_clk] -edges {1 2 5} $ctrl_gate_out
}

# test clock
create_clock -name tck -period $tck_period [get_ports tap_tck]

# Synthesis times the port budgets from the registers, where the tree later puts the budgets' reference.
# Without a latency it would time each port from the clock source through an estimated tree.
if {[info exists synthesis]} {
    set_clock_latency 0 [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# mode pins
if {$mode in {shift capture}} {
    set test_mode_value 1
} else {
    set test_mode_value 0
}
if {$mode eq "shift"} {
    set scan_enable_value 1
} else {
    set scan_enable_value 0
}
# test_mode is high in the scan modes, where it also passes the core and control resets around their
# synchronizers, and low in functional use and BIST
set_case_analysis $test_mode_value [get_ports test_mode]
# scan_en is high only while the chains shift, which also opens every clock gate
set_case_analysis $scan_enable_value [get_ports scan_en]

# drivers and loads
# Timing views are written without the driver, since the model would count it into every arc.
if {![info exists views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# crossbar ports
set core_outside [at_mean_arrival core_clk]
set xb_inputs [get_ports {xb_*_valid xb_lreq_data* xb_rreq_data* xb_prsp_data* xb_*_credit*} -filter "direction == input"]
set xb_outputs [get_ports {xb_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $xb_inputs
set_input_delay {*}$core_outside -min 0 $xb_inputs
set_output_delay {*}$core_outside -max 500 $xb_outputs
set_output_delay {*}$core_outside -min 0 $xb_outputs

# control phase from the clock unit
set_input_delay {*}$core_outside -max 500 [get_ports ctrl_phase]
set_input_delay {*}$core_outside -min 0 [get_ports ctrl_phase]

# register access and interrupt
set ctrl_outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axi_*} -filter "direction == input"]
set axi_outputs [get_ports {axi_* irq} -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max 1000 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 1000 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# test access port
set tck_outside [at_mean_arrival tck]
set tap_inputs [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_outside -max 8000 $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
set_output_delay {*}$tck_outside -max 8000 [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tap_tdo]

# scan ports
if {$mode eq "shift"} {
    set scan_budget 3000
} else {
    set scan_budget 500
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
if {$mode in {shift capture}} {
    # test_mode passes the core and control resets around their synchronizers, so the tester drives them
    # as data on the core clock, within the scan ports' budget
    set bypassed_resets [get_ports {core_rst_n ctrl_rst_n}]
    set_input_delay {*}$core_outside -max $scan_budget $bypassed_resets
    set_input_delay {*}$core_outside -min 0 $bypassed_resets

    # The synchronizer flops are still cleared from the ports, but test_mode deselects their outputs, so
    # their removal is not checked, as in functional use. Recovery stays timed.
    set synchronizers [get_cells -filter "ref_name =~ DFFASR*" \
        {u_core_reset_sync.* u_ctrl_reset_sync.* u_ctrl_reset_core_sync.*}]
    set_false_path -hold -from $bypassed_resets -to $synchronizers

    if {$mode eq "capture"} {
        # The reset trees take about 1 ns from the port, so a reset change is given two core cycles,
        # counted on the core clock for the control registers too. The tester changes the ports at least
        # that long before a capture edge, which the scan reset testbench asserts.
        set_multicycle_path -setup 2 -start -from $bypassed_resets
        set_multicycle_path -hold 1 -start -from $bypassed_resets
    }
} else {
    # each reset is asserted asynchronously and released through a two-stage synchronizer of its own clock,
    # so the port has no clock of its own. The wire to the synchronizer is bounded and hold is not checked.
    set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
    set_max_delay 2222 -ignore_clock_latency -from [get_ports ctrl_rst_n]
    set_false_path -hold -from [get_ports ctrl_rst_n]
}
# the TAP reset keeps its synchronizer in every mode
set_max_delay 12000 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# test clock crossings
# tck is asynchronous to the core clock and every crossing is synchronized, so the paths are bounded to one
# core period instead of being timed against unrelated edges. Hold has no meaning between the two.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
