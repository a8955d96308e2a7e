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
