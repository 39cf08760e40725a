set corner $env(VIEW_CORNER)
source $env(FLOW_SCRIPTS)/corner_libs.tcl
read_def $env(STAGE_IN)
source $platform/setRC.tcl
read_spef $env(VIEW_SPEF)

# the mode's own constraints, drivers included, as sign-off reads them
set clock_tree_built 1
source $env(SDC)
set_propagated_clock [all_clocks]

set report $env(VIEW_REPORT)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# written last, so that make finds it newer than the report
if {$env(VIEW_SDC) ne ""} {
    write_sdc $env(VIEW_SDC)
}
