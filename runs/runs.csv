run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
release_1_0_dbf_slice_place,2026-12-20,dbf_slice,place,+0.156,+0.000,-0.512,,,,,e7eb5d1
release_1_0_dbf_slice_cts,2026-12-20,dbf_slice,cts,+0.426,+0.000,+0.101,,,526728,,e7eb5d1
release_1_0_dbf_slice_global_route,2026-12-20,dbf_slice,global_route,+0.467,+0.000,+0.101,1,,526982,,e7eb5d1
release_1_0_dbf_slice_final,2026-12-20,dbf_slice,final,+0.220,+0.000,+0.115,,,528205,,e7eb5d1
release_1_0_dbf_slice_signoff,2026-12-20,dbf_slice,signoff,+0.318,,+0.115,,0,341844,21805,e7eb5d1
release_1_0_tutsan_dbf_place,2026-12-20,tutsan_dbf,place,+0.804,+0.000,-0.705,,,,,e7eb5d1
release_1_0_tutsan_dbf_cts,2026-12-20,tutsan_dbf,cts,+0.640,+0.000,+0.070,,,4382978,,e7eb5d1
release_1_0_tutsan_dbf_global_route,2026-12-20,tutsan_dbf,global_route,+0.739,+0.000,+0.081,40,,4385293,,e7eb5d1
release_1_0_tutsan_dbf_final,2026-12-20,tutsan_dbf,final,+0.740,+0.000,+0.103,,,4386955,,e7eb5d1
release_1_0_tutsan_dbf_signoff,2026-12-20,tutsan_dbf,signoff,+0.748,,+0.100,,0,372776,16896,e7eb5d1
release_1_0_flat_timing,2026-12-20,both,flat timing,+0.318,,+0.100,,,,,e7eb5d1
release_1_0_antenna_strict,2026-12-20,both,antenna strict,,,,,0,,,e7eb5d1
release_1_1_dbf_slice_place,2026-12-21,dbf_slice,place,-1.230,-9.669,-0.553,,,,,a915d40
release_1_1_dbf_slice_cts,2026-12-21,dbf_slice,cts,+0.426,+0.000,+0.101,,,502678,,a915d40
release_1_1_dbf_slice_global_route,2026-12-21,dbf_slice,global_route,+0.407,+0.000,+0.101,2,,503384,,a915d40
release_1_1_dbf_slice_final,2026-12-21,dbf_slice,final,+0.229,+0.000,+0.125,,,504104,,a915d40
release_1_1_dbf_slice_signoff,2026-12-21,dbf_slice,signoff,+0.249,,+0.123,,0,317743,17802,a915d40
release_1_1_tutsan_dbf_place,2026-12-21,tutsan_dbf,place,+0.835,+0.000,-0.700,,,,,a915d40
release_1_1_tutsan_dbf_cts,2026-12-21,tutsan_dbf,cts,+1.148,+0.000,+0.068,,,4184136,,a915d40
release_1_1_tutsan_dbf_global_route,2026-12-21,tutsan_dbf,global_route,+1.147,+0.000,+0.087,19,,4185796,,a915d40
release_1_1_tutsan_dbf_final,2026-12-21,tutsan_dbf,final,+1.075,+0.000,+0.084,,,4188772,,a915d40
release_1_1_tutsan_dbf_signoff,2026-12-21,tutsan_dbf,signoff,+1.057,,+0.083,,0,372870,16882,a915d40
release_1_1_flat_timing,2026-12-21,both,flat timing,+0.242,,+0.083,,,,,a915d40
release_1_1_antenna_strict,2026-12-21,both,antenna strict,,,,,0,,,a915d40
release_1_2_dbf_slice_signoff,2026-12-21,dbf_slice,signoff,+0.249,,+0.123,,0,317743,17802,03b3908
release_1_2_tutsan_dbf_eco_stage,2026-12-21,tutsan_dbf,eco,+1.075,+0.000,+0.084,,0,,,03b3908
release_1_2_tutsan_dbf_eco_final,2026-12-21,tutsan_dbf,final,+1.075,+0.000,+0.084,,,,,03b3908
release_1_2_tutsan_dbf_eco_signoff,2026-12-21,tutsan_dbf,signoff,+1.057,,+0.083,,0,373345,16924,03b3908
release_1_2_trial_signoff,2026-12-21,tutsan_dbf,trial signoff,+1.057,,+0.083,,0,373345,16924,4d3145f
release_2_0_dbf_slice_place,2026-12-21,dbf_slice,place,-1.453,-35.687,-0.505,,,,,7825d2e
release_2_0_dbf_slice_cts,2026-12-21,dbf_slice,cts,-0.077,-0.303,+0.101,,,514501,,7825d2e
release_2_0_dbf_slice_global_route,2026-12-21,dbf_slice,global_route,+0.274,+0.000,+0.095,1,,511300,,7825d2e
release_2_0_dbf_slice_final,2026-12-21,dbf_slice,final,+0.054,+0.000,+0.109,,,511984,,7825d2e
release_2_0_dbf_slice_signoff_150,2026-12-21,dbf_slice,signoff_150,+0.114,,+0.105,,0,325623,18203,7825d2e
release_2_0_dbf_slice_signoff_137,2026-12-21,dbf_slice,signoff_137,+0.702,,+0.105,,0,325623,18203,7825d2e
release_2_0_tutsan_dbf_place,2026-12-21,tutsan_dbf,place,+0.322,+0.000,-0.704,,,,,7825d2e
release_2_0_tutsan_dbf_cts,2026-12-21,tutsan_dbf,cts,+0.503,+0.000,+0.090,,,4185313,,7825d2e
release_2_0_tutsan_dbf_global_route,2026-12-21,tutsan_dbf,global_route,+0.156,+0.000,+0.087,19,,4186772,,7825d2e
release_2_0_tutsan_dbf_final,2026-12-21,tutsan_dbf,final,+0.391,+0.000,+0.083,,,4189751,,7825d2e
release_2_0_tutsan_dbf_eco_final,2026-12-21,tutsan_dbf,eco_final,+0.391,+0.000,+0.083,,,4190227,,7825d2e
release_2_0_tutsan_dbf_signoff_150,2026-12-21,tutsan_dbf,signoff_150,+0.484,,+0.080,,0,374325,16748,7825d2e
release_2_0_tutsan_dbf_signoff_137,2026-12-21,tutsan_dbf,signoff_137,+1.072,,+0.080,,0,374325,16748,7825d2e
release_2_0_flat_timing_150,2026-12-21,both,flat timing,+0.113,,+0.080,,,,,7825d2e
release_2_0_flat_timing_137,2026-12-21,both,flat timing,+0.700,,+0.080,,,,,7825d2e
release_2_0_antenna_strict,2026-12-21,both,antenna strict,,,,,0,,,7825d2e
release_2_0_trial_signoff,2026-12-21,tutsan_dbf,trial signoff,+1.072,,+0.080,,0,374325,16748,7825d2e
release_2_0_dropin_signoff,2026-12-21,tutsan_dbf,drop-in signoff,+0.484,,+0.080,,0,374325,16748,7825d2e
e8_clean_dbf_slice_place,2026-12-22,dbf_slice,place,-0.358,-3.825,-0.442,,,,,506cdee
e8_clean_dbf_slice_cts,2026-12-22,dbf_slice,cts,+0.343,+0.000,+0.101,,,641362,,506cdee
e8_clean_dbf_slice_global_route,2026-12-22,dbf_slice,global_route,+0.433,+0.000,+0.092,7,,641496,,506cdee
e8_clean_dbf_slice_final,2026-12-22,dbf_slice,final,+0.243,+0.000,+0.103,,,642857,,506cdee
e8_clean_dbf_slice_signoff_137,2026-12-22,dbf_slice,signoff_137,+0.331,,+0.102,,0,456496,27146,506cdee
e8_clean_tutsan_dbf_place,2026-12-22,tutsan_dbf,place,+1.066,+0.000,-0.699,,,,,506cdee
e8_clean_tutsan_dbf_cts,2026-12-22,tutsan_dbf,cts,+1.300,+0.000,+0.080,,,5166587,,506cdee
e8_clean_tutsan_dbf_global_route,2026-12-22,tutsan_dbf,global_route,+1.132,+0.000,+0.098,2076,,5171317,,506cdee
e8_clean_tutsan_dbf_final,2026-12-22,tutsan_dbf,final,+1.216,+0.000,+0.092,,,5176601,,506cdee
e8_clean_tutsan_dbf_eco_final,2026-12-22,tutsan_dbf,eco_final,+1.029,+0.000,+0.092,,,5177076,,506cdee
e8_clean_tutsan_dbf_signoff_137,2026-12-22,tutsan_dbf,signoff_137,+1.050,,+0.090,,0,453023,20318,506cdee
e8_clean_flat_timing_137,2026-12-22,both,flat timing,+0.331,,+0.090,,,,,506cdee
e8_clean_antenna_strict,2026-12-22,both,antenna strict,,,,,0,,,506cdee
fifo_clean_dbf_slice_place,2026-12-22,dbf_slice,place,-1.453,-35.687,-0.505,,,,,d6de372
fifo_clean_dbf_slice_cts,2026-12-22,dbf_slice,cts,-0.077,-0.303,+0.101,,,514501,,d6de372
fifo_clean_dbf_slice_global_route,2026-12-22,dbf_slice,global_route,+0.274,+0.000,+0.095,1,,511300,,d6de372
fifo_clean_dbf_slice_final,2026-12-22,dbf_slice,final,+0.054,+0.000,+0.109,,,511984,,d6de372
fifo_clean_dbf_slice_signoff_150,2026-12-22,dbf_slice,signoff_150,+0.114,,+0.105,,0,325623,18203,d6de372
fifo_clean_dbf_slice_signoff_137,2026-12-22,dbf_slice,signoff_137,+0.702,,+0.105,,0,325623,18203,d6de372
fifo_clean_tutsan_dbf_place,2026-12-22,tutsan_dbf,place,+0.226,+0.000,-0.704,,,,,d6de372
fifo_clean_tutsan_dbf_cts,2026-12-22,tutsan_dbf,cts,+0.074,+0.000,+0.084,,,4187630,,d6de372
fifo_clean_tutsan_dbf_global_route,2026-12-22,tutsan_dbf,global_route,+0.303,+0.000,+0.081,25,,4188516,,d6de372
fifo_clean_tutsan_dbf_final,2026-12-22,tutsan_dbf,final,+0.130,+0.000,+0.086,,,4192175,,d6de372
fifo_clean_tutsan_dbf_eco_final,2026-12-22,tutsan_dbf,eco_final,+0.130,+0.000,+0.086,,,4192651,,d6de372
fifo_clean_tutsan_dbf_signoff_150,2026-12-22,tutsan_dbf,signoff_150,+0.131,,+0.085,,0,376749,16839,d6de372
fifo_clean_tutsan_dbf_signoff_137,2026-12-22,tutsan_dbf,signoff_137,+0.719,,+0.085,,0,376749,16839,d6de372
fifo_clean_flat_timing_150,2026-12-22,both,flat timing,+0.113,,+0.085,,,,,d6de372
fifo_clean_flat_timing_137,2026-12-22,both,flat timing,+0.700,,+0.085,,,,,d6de372
fifo_clean_antenna_strict,2026-12-22,both,antenna strict,,,,,0,,,d6de372
e8_fifo_clean_dbf_slice_place,2026-12-22,dbf_slice,place,-0.358,-3.825,-0.442,,,,,d6de372
e8_fifo_clean_dbf_slice_cts,2026-12-22,dbf_slice,cts,+0.343,+0.000,+0.101,,,641362,,d6de372
e8_fifo_clean_dbf_slice_global_route,2026-12-22,dbf_slice,global_route,+0.433,+0.000,+0.092,7,,641496,,d6de372
e8_fifo_clean_dbf_slice_final,2026-12-22,dbf_slice,final,+0.243,+0.000,+0.103,,,642857,,d6de372
e8_fifo_clean_dbf_slice_signoff_137,2026-12-22,dbf_slice,signoff_137,+0.331,,+0.102,,0,456496,27146,d6de372
e8_fifo_clean_tutsan_dbf_place,2026-12-22,tutsan_dbf,place,+1.074,+0.000,-0.707,,,,,d6de372
e8_fifo_clean_tutsan_dbf_cts,2026-12-22,tutsan_dbf,cts,+0.975,+0.000,+0.088,,,5165680,,d6de372
e8_fifo_clean_tutsan_dbf_global_route,2026-12-22,tutsan_dbf,global_route,+0.704,+0.000,+0.087,1633,,5168487,,d6de372
e8_fifo_clean_tutsan_dbf_final,2026-12-22,tutsan_dbf,final,+0.502,+0.000,+0.095,,,5172733,,d6de372
e8_fifo_clean_tutsan_dbf_eco_final,2026-12-22,tutsan_dbf,eco_final,+0.507,+0.000,+0.095,,,5173208,,d6de372
e8_fifo_clean_tutsan_dbf_signoff_137,2026-12-22,tutsan_dbf,signoff_137,+0.524,,+0.095,,0,449155,19955,d6de372
e8_fifo_clean_flat_timing_137,2026-12-22,both,flat timing,+0.331,,+0.095,,,,,d6de372
e8_fifo_clean_antenna_strict,2026-12-22,both,antenna strict,,,,,0,,,d6de372
