set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set out $env(VIEW_OUT)
source $env(FLOW_SCRIPTS)/corner_libs.tcl
read_def $env(STAGE_IN)
source $platform/setRC.tcl

# the corner's first session extracts the routed wires, and the others read its SPEF
if {$env(VIEW_EXTRACT)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $env(VIEW_SPEF)
}
read_spef $env(VIEW_SPEF)

# Each model is written in a session of its own corner and from constraints without input drivers.
# With several corners loaded the fast model took the slow clock-to-output, and a driver is counted
# into every arc of the model.
set clock_tree_built 1
set views_without_drivers 1
source $env(SDC)
set_propagated_clock [all_clocks]
source $env(LAYOUT_HOOKS)/timing_model.tcl
write_timing_model -library_name dir_slice_${mode}_${corner} -cell_name $env(DESIGN_TOP) \
    $out/$env(DESIGN_TOP)_${mode}_${corner}.lib
