detailed_route -output_drc $env(STAGE_OUT)/route_drc.rpt -droute_time_limit $route_time_limit -verbose 1
