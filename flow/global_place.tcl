source $env(FLOW_SCRIPTS)/read_stage.tcl

global_placement -timing_driven -routability_driven -density $place_density
global_connect

write_def $env(STAGE_OUT)/global_place.def
write_verilog $env(STAGE_OUT)/global_place.v
