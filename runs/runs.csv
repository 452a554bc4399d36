run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,871bbdd+pkg,mlse_tile,3_5 detailed placement,92.7,0,-0.1,0.098,,4816
tile_place_2,c14dd50,mlse_tile,3_5 detailed placement,85.2,0,-0.0,,,
tile_place_3,c14dd50,mlse_tile,3_5 detailed placement,117.0,0,-0.1,0.099,,4256
top_place_1,c14dd50,mlse_top,3_5 detailed placement,339.2,0,-11.4,0.098,,1647
sizing,c14dd50,mlse_tile,1 synthesis (S = 40, 48, 64),,,,,,4103
function_1,bdc8667,both,bench mutants coverage,,,,,,
tile_route_trial,221d3da,mlse_tile,5_1 global route (failed GRT-0229),-307.8,-8610.2,,,,
tile_route_1,45242fc+e5718d7,mlse_tile,6 GDS and sign-off (FAIL: electrical gatesim record),9.6,0,10.1,0,0,4085
tile_route_2,a0f6011+7504fce,mlse_tile,6 GDS and sign-off (PASS),12.4,0,10.1,0,0,4086
top_rehearsal,a0f6011+761452d,mlse_top,6 GDS and partial sign-off (FAIL: crossings ir slack clocks electrical),107.8,0,-53.9,0,0,
top_route_1,a0f6011+c7739e7,mlse_top,6 GDS and ECO and sign-off (FAIL: levels only),30.6,0,6.4,0,0,1886
