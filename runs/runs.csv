run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
first_placement,synthesis,1,0,,,,20248.6
first_placement,global_place,,,,0.0995,,
first_placement,detail_place,-126.5,-24795.6,-5.7,,,22335
scan_tie_fanout,detail_place,6.6,0,-2.2,,,22660
scan_tie_fanout,detail_place_fixed,10.0,0,-2.2,,,22115
baseline,synthesis,1,0,,,,19127.0
baseline,floorplan,,,,,,20389.4
baseline,global_place,,,,0.0995,,
baseline,detail_place,12.3,0,0.1,,,20675
cts_port_paths,cts,-12.9,-33.9,2.8,,,20814
cts_port_paths,cts_area_price,0.7,0,2.1,,,20806
routed,detail_place,20.6,0,-0.0,,,20854
routed,cts,2.4,0,1.8,,,20920
routed,global_route,-76.4,-1999.8,-26.6,0,,20920
route_congestion,global_route_reserve_all,-62.3,-1369.5,-15.5,2911,,
route_congestion,global_route_reserve_macros,-112.5,-3381.9,-11.6,3480,,
route_congestion,detail_route_stopped,,,,0,167,
routed,global_route_repaired,6.1,,7.0,0,,
routed,detail_route,,,,0,0,
routed_setup,final,-51.7,-206.4,6.2,,0,21021
routed_setup,final_repaired,6.3,0,6.2,,0,21022
port_buffers,cts,1.0,0,0.5,,,20971
port_buffers,global_route,-94.1,-3983.5,-6.8,0,,20971
port_buffers,global_route_repaired,5.8,,6.9,0,,
port_buffers,detail_route,,,,0,0,
port_buffers,final,0.1,0,6.4,,0,21059
revised_rtl,synthesis,1,0,,,,20159.3
revised_rtl,detail_place,-37.8,-1415.0,-4.7,,,21824
revised_rtl,cts,-17.4,-72.4,0.3,,,22049
revised_rtl,detail_route,,,,,9,
revised_rtl,final,-1.0,-1.1,5.0,,0,22192
m8_grid,synthesis,9,0,,,,20190.6
m8_grid,detail_place,-59.8,-3750.7,-8.7,,,
m8_grid,cts,-47.3,-1907.8,2.7,,,
m8_grid,global_route_repaired,-56.2,,5.7,,,
m8_grid,final,-32.8,-473.2,2.3,,0,
m8_grid,signoff_slack,-30.6,-221.8,2.9,,,
frozen,synthesis,9,0,,,,20162.0
frozen,detail_place,20.5,0,-8.2,,,21878
frozen,cts,1.1,0,2.7,,,22054
frozen,global_route,-117.2,-4326.0,-2.2,1,,22054
frozen,global_route_repaired,12.1,,4.8,0,,
frozen,detail_route,,,,0,0,
frozen,final,0.4,0,4.9,,0,22181
reset_bypass,synthesis,4,0,,,,20231.9
reset_bypass,detail_place,21.0,0,-6.2,,,21967
bump_grid,final,7.8,0,7.0,,0,
scan_en_repair,final,6.0,0,6.8,,0,
closing,final,11.2,0,6.4,,0,9718
release_1.0,final,11.2,0,6.4,,0,9718
reset_stage_synthesis_from_source,cts,-60.7,-8022.1,2.6,,,
reset_stage_synthesis_from_source,final,-30.3,-2481.6,4.2,,0,
port_clock_skew_one_buffer,final,-4.7,-34.0,5.7,,0,
port_clock_skew_one_buffer,signoff_slack,-3.4,,5.5,,,
port_clock_skew_two_buffers,final,4.8,0,6.4,,0,
zero_latency_synthesis,cts,11.7,0,2.0,,,
zero_latency_synthesis,final,11.4,0,7.8,,0,
release_1.1,cts,19.6,0,2.0,,,
release_1.1,final,8.0,0,7.1,,0,9548
release_1.1,signoff_slack,20.8,0,6.9,,,9548
release_1.2,eco_edit,12.5,0,7.2,,0,
release_1.2,signoff_slack,18.6,0,6.9,,,9554
spares_baseline,detail_place,23.0,0,-4.4,,,
spares_baseline,cts,0.4,0,2.9,,,
spares_baseline,final,2.1,0,6.6,,0,9570
spare_cells,detail_place,29.0,0,-4.2,,,
spare_cells,cts,3.0,0,1.1,,,
spare_cells,final,5.3,0,7.7,,0,9599
spare_cells,signoff_slack,22.4,0,7.2,,,9599
spares_baseline,signoff_slack,,,-3.4,,,9570
release_1.3_moved_pins,final,4.6,0,7.4,,0,
release_1.3,detail_place,30.8,0,-7.6,,,
release_1.3,cts,4.6,0,0.4,,,
release_1.3,final,2.8,0,5.3,,0,9518
release_1.3,signoff_slack,8.9,0,5.2,,,9518
release_1.4_first,final,9.5,0,6.8,,1,9891
release_1.4,final,9.5,0,6.8,,0,9891
release_1.4,signoff_slack,37.7,0,5.9,,,9891
release_1.5_first,final,10.1,0,5.7,,1,9904
release_1.5,final,10.7,0,5.7,,0,9904
release_1.5,signoff_slack,32.2,0,5.6,,,9904
