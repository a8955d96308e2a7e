name,figure,value
dbf_slice,bench_cycles_per_sample,6
dbf_slice,cell_area_um2,341844
dbf_slice,core_area_um2,874704
dbf_slice,die_area_um2,904642
dbf_slice,excepted_endpoints,312
dbf_slice,exceptions,8
dbf_slice,hold_slack_ns,0.114549
dbf_slice,max_delays_ns,18.9091
dbf_slice,period_ns,7.2727
dbf_slice,power_mw,10.1904
dbf_slice,setup_slack_ns,0.318455
dbf_slice,synth_cells,18689
dbf_slice,timed_endpoints,11201
dbf_slice,wire_length_um,1.03377e+06
tutsan_dbf,bench_cycles_per_sample,6
tutsan_dbf,cell_area_um2,372776
tutsan_dbf,core_area_um2,3.58889e+06
tutsan_dbf,die_area_um2,5.52308e+06
tutsan_dbf,excepted_endpoints,4854
tutsan_dbf,exceptions,18
tutsan_dbf,hold_slack_ns,0.099669
tutsan_dbf,max_delays_ns,67.2727
tutsan_dbf,period_ns,7.2727
tutsan_dbf,power_mw,50.616
tutsan_dbf,setup_slack_ns,0.747889
tutsan_dbf,synth_cells,11750
tutsan_dbf,timed_endpoints,22424
tutsan_dbf,wire_length_um,1.73085e+06
