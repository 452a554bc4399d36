run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,871bbdd+pkg,mlse_tile,3_5 detailed placement,92.7,0,-0.1,0.098,,4816
