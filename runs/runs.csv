run,level,views,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
top_trial_1,sorell_cmm,trial slice views,3_place,-248.5,-3424.8,,0.10,not routed,161040,top_trial_views.rst
top_trial_2,sorell_cmm,trial slice views,3_place,19.9,0.0,,0.09,not routed,161020,top_trial_views.rst
top_trial_2,sorell_cmm,trial slice views,4_cts,-192.0,-40765.9,8.3,,not routed,161317,top_trial_views.rst
top_slice_views,sorell_cmm,views of the first routed slice,3_place,92.5,0.0,,0.19,not routed,161098,top_slice_views.rst
slice_place,cmm_slice,,3_place,0.6,0.0,,,not routed,9362,slice_placement.rst
slice_cts,cmm_slice,,4_cts,0.3,0.0,10.0,,not routed,9552,slice_clock_tree.rst
slice_route_1,cmm_slice,,5_route,-44.6,,-44.3,,12,,slice_first_route.rst
