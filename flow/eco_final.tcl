source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
set ::clock_tree_built 1
read_sdc $env(SDC)

# fill, in the threshold voltage of each gap's neighbours
filler_placement $filler_cells
global_connect
check_placement -verbose

# extracted timing at both corners
source $env(LAYOUT_HOOKS)/routed_extraction.tcl
read_sdc $env(SDC)
source $env(LAYOUT_HOOKS)/route_check.tcl
puts "eco: [llength [regexp -all -inline {violation type} [read [open $env(STAGE_OUT)/drc.rpt]]]] router violations"

write_def $env(STAGE_OUT)/$env(DESIGN_TOP).def
write_verilog $env(STAGE_OUT)/$env(DESIGN_TOP).v

report_clock_skew -scenes slow
report_clock_skew -scenes fast
source $env(FLOW_SCRIPTS)/report.tcl
