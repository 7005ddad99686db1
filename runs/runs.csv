run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
tile_synth_1,rotation_tile,synth,,,,,,833944,9291c43+tree 16:52
boundary_1,boundary_unit,synth,-0.569,-4.260,0.227,,,282722,9291c43+tree 17:00
tile_synth_2,rotation_tile,synth,,,,,,659597,9291c43+tree 17:10
boundary_2,boundary_unit,synth,-0.975,-7.827,0.227,,,115623,9291c43+tree 17:10
tile_place_1,rotation_tile,place,-2.433,-61.351,0.204,,,880889,9291c43+tree 17:10
tile_synth_3,rotation_tile,synth,,,,,,660037,9291c43+tree 17:44
top_synth_1,whitener,synth,,,,,,391430,9291c43+tree 17:43
top_floorplan_1,whitener,floorplan,,,,,,,9291c43+tree 18:08
tile_synth_4,rotation_tile,synth,,,,,,561281,0ea40cb+tree 19:03
tile_synth_5,rotation_tile,synth,,,,,,558518,0ea40cb+tree 19:09
tile_place_2,rotation_tile,place,-0.029,-0.035,0.223,0.194,,,0ea40cb+tree 19:09
tile_synth_6,rotation_tile,synth,,,,,,555217,6246032+tree 19:35
tile_place_3,rotation_tile,place,-0.100,-0.917,0.223,0.193,,714734,6246032+tree 19:35
top_synth_2,whitener,synth,,,,,,1328278,6246032+tree 19:53
top_place_1,whitener,place,-1.820,-176.411,-0.698,0.191,,6703718,6246032+tree 19:53
tile_place_4,rotation_tile,place,-0.100,-0.917,0.223,0.193,,714734,d617349+tree 20:40
top_synth_3,whitener,synth,,,,,,1337154,f74bc01+tree 20:46
top_place_2,whitener,place,-0.199,-0.320,-0.007,0.195,,6708771,f74bc01+tree 20:46
tile_cts_1,rotation_tile,cts,-0.097,-0.385,0.052,,,,a43f577
tile_grt_1,rotation_tile,grt,-0.574,-15.700,,0,,,a43f577
tile_route_1,rotation_tile,route,0.258,0.000,0.205,0,0,795061,a43f577
tile_signoff_1,rotation_tile,signoff,0.068,,0.043,,,795061,84371ec
tile_eco_2,rotation_tile,eco,0.069,0.000,0.022,,,795061,76d42f2
tile_signoff_2,rotation_tile,signoff,0.068,,0.043,,0,795061,76d42f2
top_place_3,whitener,place,-0.008,-0.008,-0.001,,,,2ec344b
top_cts_3,whitener,cts,-1.194,-13.334,0.040,,,,07b101f
top_cts_4,whitener,cts,-0.414,-0.788,0.050,,,,84371ec
top_grt_1,whitener,grt,-1.461,-27.190,-0.779,6344,,,8796aa8
tile_signoff_3,rotation_tile,signoff,0.068,,0.043,,0,795061,76d42f2
top_drt_1,whitener,route,,,,,2372,,8796aa8
top_place_4,whitener,place,-0.008,-0.008,-0.001,,,,7cef692
top_cts_5,whitener,cts,-0.882,-20.767,-0.464,,,,7cef692
top_grt_2,whitener,grt,-0.882,-16.246,-0.183,263,,,7cef692
tile_signoff_4,rotation_tile,signoff,0.068,,0.043,,0,795061,1b528d4
top_cts_6,whitener,cts,0.033,0.000,-0.464,,,,bef151e
top_grt_3,whitener,grt,-0.973,-10.775,-1.088,0,,,bef151e
top_route_2,whitener,route,,,,0,0,,bef151e
top_eco_1,whitener,eco,-1.075,-10.624,-0.271,,,,bef151e
top_eco_2,whitener,eco,-1.075,-10.624,-0.271,,,,a883818
top_eco_3,whitener,eco,-1.075,-10.624,-0.271,,,,a883818+tree
top_eco_4,whitener,eco,-1.075,-10.624,-0.271,,0,,d05372f
top_signoff_1,whitener,signoff,-1.040,,-0.330,,,,389e5b5
top_signoff_2,whitener,signoff,-1.040,-9.703,-0.330,,0,,96bf32d
top_eco_5,whitener,eco,-0.152,,0.050,,0,,96bf32d+tree
top_eco_6,whitener,eco,-1.690,-11.665,-0.030,,0,,c5450f4+tree
flat_timing_2,whitener,flat,-1.400,,-0.438,,,,96bf32d+tree
top_eco_8,whitener,eco,-0.486,,-0.109,,0,,6221bc3
top_eco_9,whitener,eco,-0.668,,-0.084,,0,,6221bc3
flat_timing_3,whitener,flat,-1.009,-10.727,-0.102,,,,43a83b7
top_signoff_3,whitener,signoff,-0.668,-1.813,-0.084,,0,,4088513
flat_timing_4,whitener,flat,-0.668,,-0.098,,,,7034b8b
top_floorplan_2,whitener,place,-0.220,-0.443,-0.017,,,,f3162e3
tile_route_2,rotation_tile,route,0.042,0.000,0.039,0,0,806377,f26e93c
top_place_5,whitener,place,0.031,0.000,-0.022,,,,ce9fdf0
top_cts_7,whitener,cts,-1.235,,-0.228,,,,f26e93c+early-views
top_cts_8,whitener,cts,-0.035,,0.049,,,,ce9fdf0+early-views
top_cts_9,whitener,cts,-0.027,-0.029,0.049,,,,84838ea
tile_signoff_5,rotation_tile,signoff,0.271,,0.039,,0,806905,294aad8
top_cts_10,whitener,cts,-0.035,-0.035,0.051,,,,90cfb92+macro_clocks
top_grt_4,whitener,grt,-0.583,-5.879,-1.759,0,,,90cfb92+macro_clocks
top_route_3,whitener,route,,,,0,0,,90cfb92+macro_clocks
top_eco_10,whitener,eco,-0.145,-0.231,0.020,,0,,90cfb92+macro_clocks
top_signoff_4_partial,whitener,signoff,-0.145,-0.231,,,,,f15140f
tile_route_3,rotation_tile,route,-0.239,-0.361,0.058,0,0,807510,013ff8c
tile_signoff_6,rotation_tile,signoff,-0.239,,0.058,,0,807510,013ff8c
tile_release_1,rotation_tile,signoff,-0.239,,0.058,,0,807510,2904974
top_cts_11,whitener,cts,0.140,,0.049,,,,0d98523
top_grt_5,whitener,grt,-0.562,,-1.836,0,,,0d98523
top_eco_11,whitener,eco,-0.241,-0.297,-0.001,,0,,0d98523
top_signoff_5,whitener,signoff,-0.241,-0.249,-0.099,,10,600180,0d98523
handoff_2,both,handoff,,,,,,,5788a97
tile_cts_2,rotation_tile,cts,0.050,0.000,0.051,,,,b77b8a0
tile_route_4,rotation_tile,route,0.024,,0.051,,0,801627,b77b8a0
tile_signoff_7,rotation_tile,signoff,0.024,,0.051,,0,801627,ff2dc24
tile_signoff_8,rotation_tile,signoff,0.024,,0.051,,0,801627,f6eaa76
tile_record_2,rotation_tile,signoff,0.024,,0.051,,,,dd18a38
top_cts_12,whitener,cts,0.096,0.000,0.037,,,,ff2dc24
top_grt_6,whitener,grt,0.009,0.000,-1.822,0,,,f6eaa76
top_route_5,whitener,route,-1.284,-8.816,-0.733,,,,f6eaa76
top_eco_12,whitener,eco,-0.289,-0.503,-0.010,,0,,443f233
tile_cts_3,rotation_tile,cts,0.055,0.000,0.050,,,,533f8b2
tile_route_5,rotation_tile,route,0.046,,0.048,0,0,796010,ab35baa
tile_signoff_9,rotation_tile,signoff,0.065,,0.048,,0,796010,2b84f15
regfile_final_3,rotation_tile,report,2.579,,0.191,,,103123,2b84f15
top_cts_13,whitener,cts,0.045,0.000,-0.007,,,,2b84f15
top_grt_7,whitener,grt,-0.032,-0.032,-0.736,0,,,2b84f15
top_route_6,whitener,route,-0.417,-1.230,-0.653,,,,2b84f15
tile_signoff_10,rotation_tile,signoff,0.065,,0.048,,0,796010,f689089
top_eco_13,whitener,eco,-0.109,-0.109,0.085,,,,f689089
handoff_4,both,handoff,,,,,,,f689089
top_signoff_7,whitener,signoff,0.000,,0.085,,0,607797,f689089
flat_timing_5,whitener,flat,0.000,,0.048,,,,f689089
antenna_strict_1,both,antenna,,,,,,,f689089
top_eco_14,whitener,eco,-0.090,-0.090,0.086,,,,ea0e489
tile_signoff_11,rotation_tile,signoff,0.065,,0.048,,0,796010,ea0e489
antenna_strict_2,both,antenna,,,,,,,ea0e489
top_signoff_8,whitener,signoff,0.000,,0.086,,0,609288,ea0e489
flat_timing_6,whitener,flat,0.000,,0.048,,,,4d0fd5e
handoff_5,both,handoff,,,,,,,4d0fd5e
tile_cts_trial_1_base,rotation_tile,cts,+0.055,0.000,+0.050,,,,ca4523d+tree
tile_cts_trial_1_t1,rotation_tile,cts,+0.035,0.000,+0.049,,,,ca4523d+tree
tile_cts_trial_1_t2,rotation_tile,cts,+0.037,0.000,+0.052,,,,ca4523d+tree
tile_cts_trial_1_t3,rotation_tile,cts,+0.055,0.000,+0.050,,,,ca4523d+tree
top_cts_trial_1_t1,whitener,cts,+0.082,,+0.048,,,,4c92704+tree
top_cts_trial_1_t2,whitener,cts,+0.090,,-0.012,,,,4c92704+tree
top_trunk_trial_1_t2,whitener,cts,+0.102,,+0.050,,,,7afcdde+tree
top_trunk_trial_1_t3,whitener,cts,+0.027,,+0.042,,,,7afcdde+tree
top_trunk_trial_1_t4,whitener,cts,+0.082,,+0.030,,,,7afcdde+tree
tile_route_6,rotation_tile,route,0.046,,0.048,0,0,796010,917f4f4
tile_signoff_12,rotation_tile,signoff,0.065,,0.048,,0,796010,917f4f4
top_route_7,whitener,route,-0.417,-1.230,-0.653,,,,917f4f4
top_eco_15,whitener,eco,-0.109,-0.109,0.085,,,,917f4f4
top_eco_16,whitener,eco,-0.090,-0.090,0.086,,,,917f4f4
handoff_6,both,handoff,,,,,,,917f4f4
top_signoff_9,whitener,signoff,0.000,,0.086,,0,609288,917f4f4
tile_route_7,rotation_tile,route,0.116,,0.053,0,0,764136,fcbe399
tile_signoff_14,rotation_tile,signoff,0.116,,0.049,,0,764136,fcbe399
top_eco_17,whitener,eco,0.065,0.000,0.100,,,,fcbe399
handoff_7,both,handoff,,,,,,,fcbe399
top_signoff_11,whitener,signoff,0.127,,0.100,,0,561900,fcbe399
tile_route_8,rotation_tile,route,0.116,,0.053,0,0,764136,9cace06
tile_signoff_15,rotation_tile,signoff,0.116,,0.049,,0,764136,9cace06
top_eco_18,whitener,eco,0.148,,0.101,,,,9cace06
top_signoff_12,whitener,signoff,0.174,,0.101,,0,561220,9cace06
handoff_8,both,handoff,,,,,,,9cace06
tile_route_9,rotation_tile,route,0.116,,0.053,0,0,764136,c8b6f80
tile_signoff_16,rotation_tile,signoff,0.116,,0.049,,0,764136,c8b6f80
top_eco_19,whitener,eco,0.149,,0.101,,,,c8b6f80
top_signoff_13,whitener,signoff,0.160,,0.101,,0,561773,c8b6f80
handoff_9,both,handoff,,,,,,,c8b6f80
