source $env(FLOW_SCRIPTS)/read_stage.tcl
source $env(FLOW_SCRIPTS)/clock.tcl
route_clock_trunks

set ::clock_tree_built 1
read_sdc $env(SDC)
# The functional constraints hold scan_en at 0, which leaves its tree without slews, so repair never
# saw its long top nets. It is left free here, so the shift paths through the scan muxes are repaired too.
unset_case_analysis [get_ports scan_en]

# global route
global_route -congestion_report_file $env(STAGE_OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
source $env(FLOW_SCRIPTS)/report.tcl
file rename -force $report $env(STAGE_OUT)/global_route.rpt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# antennas
# The kit has no diode cell, so metal bridges are the only cure. Its LEF states no antenna rules yet.
if {[check_antennas -report_file $env(STAGE_OUT)/antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

# via keep-outs, each checked to lie on its pin so that a moved placement cannot leave it elsewhere
set dbu [$block getDbUnitsPerMicron]
foreach keepout $via12_keepouts {
    lassign $keepout inst_name pin_name box
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set pin_box [$pin getBBox]
    lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
    if {[expr {($x0 + $x1) / 2}] < [$pin_box xMin] || [expr {($x0 + $x1) / 2}] > [$pin_box xMax]
        || [expr {($y0 + $y1) / 2}] < [$pin_box yMin] || [expr {($y0 + $y1) / 2}] > [$pin_box yMax]} {
        error "via keep-out $box does not lie on $inst_name/$pin_name"
    }
    odb::dbObstruction_create $block [[$db getTech] findLayer V1] $x0 $y0 $x1 $y1
}

# detailed route
source $env(LAYOUT_HOOKS)/detailed_route.tcl
check_antennas -report_file $env(STAGE_OUT)/antenna_routed.rpt
global_connect

write_def $env(STAGE_OUT)/route.def
write_verilog $env(STAGE_OUT)/route.v
