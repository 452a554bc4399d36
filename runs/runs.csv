run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,871bbdd+pkg,mlse_tile,3_5 detailed placement,92.7,0,-0.1,0.098,,4816
tile_place_2,c14dd50,mlse_tile,3_5 detailed placement,85.2,0,-0.0,,,
tile_place_3,c14dd50,mlse_tile,3_5 detailed placement,117.0,0,-0.1,0.099,,4256
top_place_1,c14dd50,mlse_top,3_5 detailed placement,339.2,0,-11.4,0.098,,1647
sizing,c14dd50,mlse_tile,1 synthesis (S = 40, 48, 64),,,,,,4103
function_1,bdc8667,both,bench mutants coverage,,,,,,
tile_route_trial,221d3da,mlse_tile,5_1 global route (failed GRT-0229),-307.8,-8610.2,,,,
