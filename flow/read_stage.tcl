source $env(FLOW_SCRIPTS)/settings.tcl
source $env(FLOW_SCRIPTS)/libs.tcl
read_def $env(STAGE_IN)
source $env(FLOW_SCRIPTS)/supplies.tcl
read_sdc $env(SDC)
source $env(FLOW_SCRIPTS)/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
