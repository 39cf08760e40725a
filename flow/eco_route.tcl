source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
route_clock_trunks
set ::clock_tree_built 1
read_sdc $env(SDC)

# every wire but those of the changed nets is fixed in the DEF that this stage reads
global_route
source $env(LAYOUT_HOOKS)/detailed_route.tcl
write_def $env(STAGE_OUT)/routed.def
