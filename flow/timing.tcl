source $env(FLOW_SCRIPTS)/read_stage.tcl
estimate_parasitics -placement
source $env(FLOW_SCRIPTS)/report.tcl
