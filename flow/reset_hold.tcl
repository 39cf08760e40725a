source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl

set ::clock_tree_built 1
read_sdc $env(SDC)

# In the scan modes the core and control resets pass their synchronizers as data on the core clock, to
# reset stages on both trees. The functional constraints of every other stage leave those paths out, so
# they are repaired here with the capture constraints, and every other hold path is left to the
# functional repairs. The margin covers the change from placement estimates to routed wires.
set reset_ports {core_rst_n ctrl_rst_n}
set other_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $reset_ports} { lappend other_inputs $port }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $reset_hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -min -digits 1

write_def $env(STAGE_OUT)/reset_hold.def
write_verilog $env(STAGE_OUT)/reset_hold.v
