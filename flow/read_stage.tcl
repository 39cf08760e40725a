source $env(FLOW_SCRIPTS)/settings.tcl
source $env(FLOW_SCRIPTS)/libs.tcl
read_def $env(STAGE_IN)
source $env(FLOW_SCRIPTS)/supplies.tcl
read_sdc $env(SDC)
source $env(FLOW_SCRIPTS)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# Spare cells and the VERSION tie cells are kept, with their nets, from repair, resizing and buffer
# removal. The setting is not kept in the DEF, so every stage sets it again.
set kept_cells [get_cells -quiet {spare_* *u_version_bit*}]
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
    set_dont_touch [get_nets -quiet -of_objects [get_pins -quiet -of_objects $kept_cells]]
}
