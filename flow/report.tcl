set report $env(STAGE_OUT)/timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
