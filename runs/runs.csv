run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_free,0a57a29,place,2.362,0.000,0.108,0,,229053
place_bank_clusters,0a57a29,place,-0.078,-0.078,0.114,1338,,236442
place_bank_fences,0a57a29,place,-2.999,-31.665,0.125,0,,250868
place_east_fence,0a57a29,place,0.717,0.000,0.163,0,,229884
place_fences,0a57a29,place,2.219,0.000,0.166,0,,231452
place_int_fences,1f841ea,place,1.455,0.000,0.161,0,,243587
place_int_spine_blockage,1f841ea,place,1.410,0.000,0.138,0,,247253
place_int_free,1f841ea,place,1.347,0.000,0.103,0,,238210
place_wide_spine,b6506c2,place,1.455,0.000,0.101,0,,237295
cts_tree_builder,ce6ecd1,cts,0.254,0.000,0.061,,,258698
cts_balanced,eece09e,cts,0.952,0.000,0.091,,,276809
route_extracted,6c63ee6,route,1.160,0.000,0.044,0,0,
cts_strap_gaps,53186d1,cts,0.926,0.000,0.042,,,273962
route_eco_one_pass,53186d1,route,1.163,0.000,0.109,0,0,288428
cts_pin_reach,9db4d13,cts,0.923,0.000,0.092,,,276780
route_balance_eco,9db4d13,route,0.747,0.000,0.111,0,0,295136
cts_inverter_feed,ae92835,cts,0.911,0.000,0.084,,,270939
route_inverter_feed,ae92835,route,0.766,0.000,0.106,0,0,291109
signoff_first_pass,a8d7d72,signoff,1.074,0.000,-0.077,0,1,278920
route_npc_padding,c2295a9,route,1.006,0.000,0.105,0,0,280011
cts_attempt3,0c3ae08,route,1.224,0.000,0.112,0,0,275061
route_leaf_eco,b3dae4c,route,1.066,0.000,0.112,0,0,275138
signoff_final,b3dae4c,signoff,1.079,0.000,0.110,0,0,275138
rtl_table_reset,9268e52,route,1.107,0.000,0.109,0,0,285265
route_trunk_first,4fc4670,route,1.004,0.000,0.116,0,0,283712
cts_taps_at_groups,4fc4670,cts,0.766,0.000,,,,
signoff_trunk_first,ab79247,signoff,1.164,0.000,0.106,0,0,283712
route_fresh_balance,0b9d6f6,route,1.084,0.000,0.069,0,0,275841
signoff_fresh_balance,8358efa,signoff,1.228,0.000,0.061,0,0,275841
cts_sram_branches,20ec8c2,cts,1.322,0.000,0.083,,,262643
signoff_closing,e996989,signoff,1.228,0.000,0.061,0,0,275841
signoff_release,8e0154d,signoff,1.228,0.000,0.061,0,0,275841
eco_release_1_1,9f443d0,eco,1.213,0.000,0.061,,0,281726
signoff_release_1_1,8bcefd3,signoff,1.213,0.000,0.061,0,0,281726
cts_release_1_2,6a40fbc,route,0.870,0.000,0.100,0,0,283327
signoff_release_1_2,6a40fbc,signoff,0.994,0.000,0.094,0,0,283327
route_feed_segments,0324306,route,0.846,0.000,0.099,0,0,283877
release_1_2_record,e3f86fd,signoff,1.073,0.000,0.095,0,0,283877
release_1_2,d40dfde,signoff,1.073,0.000,0.095,0,0,283877
metal_eco_1_3,84ba400,eco,0.846,0.000,0.099,0,0,283877
release_1_3_record,6edfd51,signoff,1.073,0.000,0.095,0,0,283877
release_1_3,4bce5b7,signoff,1.073,0.000,0.095,0,0,283877
grade_first_layout,5bc438a,place,0.841,0.000,0.166,0,,241661
grade_first_layout,5bc438a,route,0.164,0.000,0.103,0,0,
grade_first_layout,5bc438a,signoff,0.212,0.000,0.088,0,0,272170
grade_peak_room,f868f1c,place,0.947,0.000,0.166,0,,241615
grade_peak_room,f868f1c,cts,0.282,0.000,0.083,,,266224
grade_peak_room,f868f1c,route,0.271,0.000,0.100,0,0,
grade_skew_trim,97cde07,route,0.271,0.000,0.088,0,0,270148
grade_skew_trim,97cde07,signoff,0.313,0.000,0.098,0,0,270150
grade_skew_trim,28cef10,route,0.271,0.000,0.100,0,0,
grade_trunk_cells,af5ad35,place,0.947,0.000,0.166,0,,241615
grade_trunk_cells,af5ad35,cts,0.641,0.000,0.072,,,267253
grade_trunk_cells,af5ad35,route,0.314,0.000,0.091,0,0,271106
