run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
tile_synth_1,rotation_tile,synth,,,,,,833944,9291c43+tree 16:52
boundary_1,boundary_unit,synth,-0.569,-4.260,0.227,,,282722,9291c43+tree 17:00
tile_synth_2,rotation_tile,synth,,,,,,659597,9291c43+tree 17:10
boundary_2,boundary_unit,synth,-0.975,-7.827,0.227,,,115623,9291c43+tree 17:10
tile_place_1,rotation_tile,place,-2.433,-61.351,0.204,,,880889,9291c43+tree 17:10
tile_synth_3,rotation_tile,synth,,,,,,660037,9291c43+tree 17:44
top_synth_1,whitener,synth,,,,,,391430,9291c43+tree 17:43
top_floorplan_1,whitener,floorplan,,,,,,,9291c43+tree 18:08
