run,level,views,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_trial_1,sorell_cmm,trial slice views,3_place,-248.5,-3424.8,,0.10,not routed,161040,top_trial_views.rst
top_trial_2,sorell_cmm,trial slice views,3_place,19.9,0.0,,0.09,not routed,161020,top_trial_views.rst
top_trial_2,sorell_cmm,trial slice views,4_cts,-192.0,-40765.9,8.3,,not routed,161317,top_trial_views.rst
top_slice_views,sorell_cmm,views of the first routed slice,3_place,92.5,0.0,,0.19,not routed,161098,top_slice_views.rst
slice_synth_w3,cmm_slice,WINDOW 3,1_synth,,,,,,1819,slice_window.rst
slice_synth_w2,cmm_slice,WINDOW 2,1_synth,,,,,,1433,slice_window.rst
slice_place_1,cmm_slice,WINDOW 3,3_place,0.6,0.0,,,,9362,slice_placement.rst
slice_place_blockages,cmm_slice,WINDOW 3,3_1_global,,,,,,9359,slice_legalisation.rst
slice_cts_macro_tree,cmm_slice,WINDOW 3,4_cts,-160.6,-2245.4,-6.7,,,9640,slice_clock_tree.rst
slice_cts_leaf,cmm_slice,WINDOW 3,4_cts,1.3,0.0,4.9,,,9658,slice_clock_tree.rst
slice_cts_branch,cmm_slice,WINDOW 3,4_cts,1.3,0.0,5.3,,,9552,slice_clock_tree.rst
slice_route_1,cmm_slice,WINDOW 3,5_route,-44.6,,-44.3,,12,,slice_route.rst
slice_route_2,cmm_slice,WINDOW 3,5_route,1.2,,-12.5,,0,9555,slice_route.rst
slice_route_3,cmm_slice,WINDOW 3,6_final,-3.2,-3.3,-4.4,,0,9695,slice_route.rst
slice_route_4,cmm_slice,WINDOW 3,6_final,17.2,0.0,-2.8,,0,9694,slice_route.rst
slice_route_4_signoff,cmm_slice,WINDOW 3,6_final,17.2,0.0,-72.5,,9434 (signoff routing check),2428,slice_route.rst
slice_route_5,cmm_slice,WINDOW 3,6_final,10.8,0.0,1.1,,0,9883,slice_route.rst
slice_ir_estimate,cmm_slice,WINDOW 3,6_final,,,,,,9883,slice_power_grid.rst
slice_route_6,cmm_slice,WINDOW 3,6_final,5.1,0.0,2.5,,0,9881,slice_route.rst
slice_route_7,cmm_slice,WINDOW 3,6_final,-25.5,-333.8,,,0,,slice_route.rst
slice_route_8,cmm_slice,WINDOW 3,6_final,12.6,0.0,12.2,,0,9822,slice_route.rst
top_cts_builder,sorell_cmm,views of the routed slice,4_cts,-205.5,,,,not routed,,top_clock_tree.rst
top_cts_balanced,sorell_cmm,views of the signed-off slice,4_cts,0.4,0.0,25.0,,not routed,,top_clock_tree.rst
top_route_1,sorell_cmm,views of the signed-off slice,6_final,12.5,0.0,-2.5,,0,161470,top_route.rst
slice_rvt_tree,cmm_slice,WINDOW 3,6_final,8.0,0.0,7.5,,0,9904,top_clock_closure.rst
slice_lvt_tree,cmm_slice,WINDOW 3,6_final,19.0,0.0,6.8,,0,9873,top_clock_closure.rst
top_cts_free_root,sorell_cmm,views of the LVT slice,4_cts,,,-71.2,,not routed,,top_clock_closure.rst
top_cts_margin_35,sorell_cmm,views of the LVT slice,4_cts,,,-40.0,,not routed,,top_clock_closure.rst
top_route_2,sorell_cmm,views of the LVT slice,6_final,-10.0,-10.0,-19.1,,routing fails (patches dropped),,top_hold.rst
top_route_3,sorell_cmm,views of the LVT slice,6_final,-11.2,,-13.8,,see sign-off,161734,top_hold.rst
top_eco_1,sorell_cmm,views of the LVT slice,6_final,15.8,0.0,-4.6,,0,161737,top_hold.rst
top_eco_2,sorell_cmm,views of the LVT slice,6_final,15.1,0.0,7.3,,0,161746,top_hold.rst
top_eco_3,sorell_cmm,derated views of the LVT slice,6_final,3.3,0.0,-1.4,,0,161803,top_hold.rst
top_eco_4,sorell_cmm,derated views of the LVT slice,6_final,18.9,0.0,11.0,,0,161826,top_hold.rst
slice_branch_balance,cmm_slice,WINDOW 3,6_final,9.0,0.0,17.8,,0,9878,slice_clock_tree.rst
top_cts_distribution,sorell_cmm,views of the balanced slice,4_cts,0.5,0.0,25.0,,not routed,161509,clock_distribution.rst
top_final_distribution,sorell_cmm,views of the balanced slice,6_final,28.0,0.0,-9.1,,0,161591,clock_distribution.rst
top_cts_leaves,sorell_cmm,views of the balanced slice,4_cts,-0.4,-0.4,23.7,,not routed,161482,clock_distribution.rst
top_final_leaves,sorell_cmm,views of the balanced slice,6_final,28.9,0.0,13.5,,0,161535,clock_distribution.rst
top_final_retap_trial,sorell_cmm,views of the balanced slice,6_final,32.0,0.0,18.1,,0,161529,clock_distribution.rst
slice_lane_repair,cmm_slice,WINDOW 3,6_final,5.0,0.0,22.0,,0,9841,lane_enable_repair.rst
top_lane_tree_stop,sorell_cmm,views of the repaired slice,4_cts (stopped: GRT-0232),,,,71 gcells,not routed,,lane_enable_repair.rst
top_lane_phy_edge,sorell_cmm,views of the repaired slice,5_route,,,,,116,,lane_enable_repair.rst
top_lane_route,sorell_cmm,views of the repaired slice,5_route,10.5,0.0,,,90,,lane_enable_repair.rst
top_lane_final,sorell_cmm,views of the repaired slice,6_final,42.4,0.0,16.6,,0,161626,lane_enable_repair.rst
