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
