name,figure,value
dbf_slice,bench_cycles_per_sample,6
dbf_slice,cell_area_um2,317743
dbf_slice,core_area_um2,825425
dbf_slice,die_area_um2,855072
dbf_slice,excepted_endpoints,312
dbf_slice,exceptions,8
dbf_slice,hold_slack_ns,0.123404
dbf_slice,max_delays_ns,18.9091
dbf_slice,period_ns,7.2727
dbf_slice,power_mw,5.92659
dbf_slice,setup_slack_ns,0.249314
dbf_slice,synth_cells,14561
dbf_slice,timed_endpoints,11723
dbf_slice,wire_length_um,963020
tutsan_dbf,bench_cycles_per_sample,6
tutsan_dbf,cell_area_um2,372870
tutsan_dbf,core_area_um2,3.48885e+06
tutsan_dbf,die_area_um2,5.32178e+06
tutsan_dbf,excepted_endpoints,4854
tutsan_dbf,exceptions,18
tutsan_dbf,hold_slack_ns,0.082762
tutsan_dbf,max_delays_ns,67.2727
tutsan_dbf,period_ns,7.2727
tutsan_dbf,power_mw,33.9242
tutsan_dbf,setup_slack_ns,1.05655
tutsan_dbf,synth_cells,11787
tutsan_dbf,timed_endpoints,22424
tutsan_dbf,wire_length_um,1.72976e+06
