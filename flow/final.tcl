source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
route_clock_trunks
set ::clock_tree_built 1
read_sdc $env(SDC)
# The functional constraints hold scan_en at 0, which leaves its tree without slews, so repair never
# saw its long top nets. It is left free here, so the shift paths through the scan muxes are repaired too.
unset_case_analysis [get_ports scan_en]

# Routing detours the nets of the lookup's check logic, which the global routes did not show, and weak
# drivers then miss setup by up to 50 ps. They are repaired on extracted wires and routed again.
source $env(LAYOUT_HOOKS)/routed_repair.tcl

# fill, in the threshold voltage of each gap's neighbours
filler_placement $filler_cells
global_connect
check_placement -verbose

# extracted timing at both corners
source $env(LAYOUT_HOOKS)/routed_extraction.tcl
read_sdc $env(SDC)

source $env(LAYOUT_HOOKS)/route_check.tcl
puts "final: [llength [regexp -all -inline {violation type} [read [open $env(STAGE_OUT)/drc.rpt]]]] router violations"

# the via keep-outs of the route stage go with the routing
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [[$db getTech] findLayer V1]} {
        odb::dbObstruction_destroy $obstruction
    }
}

write_def $env(STAGE_OUT)/$env(DESIGN_TOP).def
write_verilog $env(STAGE_OUT)/$env(DESIGN_TOP).v

report_clock_latency -scenes slow
report_clock_skew -scenes slow
report_clock_skew -scenes fast
source $env(FLOW_SCRIPTS)/report.tcl
