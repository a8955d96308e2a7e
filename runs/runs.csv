run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
slice_place_1,2026-12-20,dbf_slice,placement,0.000,0.000,-0.481,,,442282,28870,23b1c40
top_place_1,2026-12-20,tutsan_dbf,placement,0.000,0.000,-0.689,,,441168,19784,dc0034f
slice_route_1,2026-12-20,dbf_slice,route,0.000,0.000,0.012,3,0,458824,30115,fbef723
top_cts_1,2026-12-20,tutsan_dbf,cts,0.000,0.000,0.100,,,452461,20679,fbef723
top_grt_1,2026-12-20,tutsan_dbf,global_route,0.000,0.000,0.096,418,,463447,22095,fbef723
top_route_1,2026-12-20,tutsan_dbf,final,0.000,0.000,0.055,,0,463463,22098,fbef723
slice_signoff_1,2026-12-20,dbf_slice,signoff,0.000,0.000,0.012,3,0,458824,30115,27ca3af
top_route_2,2026-12-20,tutsan_dbf,final,0.000,0.000,0.083,,0,,,0e53cf5
clean_signoff_1,2026-12-20,both,make signoff,0.000,0.000,0.063,,0,,140215,4cd30df
slice6_route_a,2026-12-20,dbf_slice,final,+0.190,0.000,+0.112,0,0,341412,21831,working tree
slice6_signoff_a,2026-12-20,dbf_slice,signoff,+0.287,0.000,+0.111,0,0,341412,21831,working tree
slice6_place_b,2026-12-20,dbf_slice,placement,+0.156,0.000,-0.512,,,333265,21073,working tree
slice6_cts_b,2026-12-20,dbf_slice,cts,+0.426,0.000,+0.101,,,340367,21505,working tree
slice6_grt_b,2026-12-20,dbf_slice,global_route,+0.467,0.000,+0.101,0,,340621,21635,working tree
slice6_eco_b,2026-12-20,dbf_slice,eco,+0.236,0.000,+0.113,0,0,341755,21793,working tree
slice6_signoff_b,2026-12-20,dbf_slice,signoff,+0.317,0.000,+0.111,0,0,341755,21793,working tree
top6_final_a,2026-12-20,tutsan_dbf,final,+0.181,0.000,+0.110,4074,0,,,working tree
top6_final_b,2026-12-20,tutsan_dbf,final,+0.639,0.000,+0.104,202,0,,,working tree
top6_grt_table_band,2026-12-20,tutsan_dbf,global_route,+0.577,0.000,+0.083,35,,,,working tree
top6_grt_table_row,2026-12-20,tutsan_dbf,global_route,+0.703,0.000,+0.081,37,,,,working tree
top6_place_c,2026-12-20,tutsan_dbf,placement,+0.891,0.000,-0.703,,,360124,16311,working tree
top6_cts_c,2026-12-20,tutsan_dbf,cts,+0.586,0.000,+0.078,,,380469,17840,working tree
top6_grt_c,2026-12-20,tutsan_dbf,global_route,+0.693,0.000,+0.077,37,,388400,19088,working tree
top6_final_c,2026-12-20,tutsan_dbf,final,+0.771,0.000,+0.083,37,0,389196,19140,working tree
top6_flat_c,2026-12-20,both,flat timing,+0.317,0.000,+0.070,,,,,working tree
top6_final_vias2,2026-12-20,tutsan_dbf,final,+0.291,0.000,+0.071,,0,,,working tree
top6_flat_vias2,2026-12-20,both,flat timing,+0.317,0.000,+0.070,,,,,working tree
top6_place_d,2026-12-20,tutsan_dbf,placement,+0.555,0.000,-0.691,,,,,b23b85f
top6_cts_d,2026-12-20,tutsan_dbf,cts,+0.619,0.000,+0.075,,,,,b23b85f
top6_grt_d,2026-12-20,tutsan_dbf,global_route,+0.636,0.000,+0.065,35,,,,b23b85f
top6_final_d,2026-12-20,tutsan_dbf,final,+0.697,0.000,+0.069,35,0,377094,17754,b23b85f
top6_flat_d,2026-12-20,both,flat timing,+0.317,0.000,+0.068,,,,,b23b85f
top6_antenna_strict_d,2026-12-20,both,antenna strict,,,,,0,,,b23b85f
top6_signoff_d,2026-12-20,tutsan_dbf,signoff,+0.707,0.000,+0.068,,0,377094,17754,b23b85f
top6_final_e,2026-12-20,tutsan_dbf,final,+0.713,0.000,+0.077,35,0,380247,18017,working tree
top6_signoff_e,2026-12-20,tutsan_dbf,signoff,+0.718,0.000,+0.075,,0,380247,18017,working tree
top6_flat_e,2026-12-20,both,flat timing,+0.317,0.000,+0.075,,,,,working tree
top6_antenna_strict_e,2026-12-20,both,antenna strict,,,,,0,,,working tree
clean_signoff_2,2026-12-20,both,make signoff,+0.317,0.000,+0.075,,0,,105189,4b0285f
