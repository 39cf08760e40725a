source $env(FLOW_SCRIPTS)/read_stage.tcl

# Placement's electrical repair would buffer scan_en for its 12,000 loads, and the stitch stage replaces
# that tree with its own. Untouched here, it neither adds cells nor moves logic for buffers that go.
set_dont_touch [get_nets scan_en]

global_placement -timing_driven -routability_driven -density $place_density
global_connect

write_def $env(STAGE_OUT)/global_place.def
write_verilog $env(STAGE_OUT)/global_place.v
