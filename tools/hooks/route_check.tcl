detailed_route -check_only -output_drc $env(STAGE_OUT)/drc.rpt
