name,figure,value
dbf_slice,bench_cycles_per_sample,6
dbf_slice,cell_area_um2,450586
dbf_slice,core_area_um2,1.04199e+06
dbf_slice,die_area_um2,1.06737e+06
dbf_slice,excepted_endpoints,394
dbf_slice,exceptions,8
dbf_slice,hold_slack_ns,0.066931
dbf_slice,max_delays_ns,18.9091
dbf_slice,period_ns,7.2727
dbf_slice,power_mw,13.096
dbf_slice,setup_slack_ns,0.060469
dbf_slice,synth_cells,25379
dbf_slice,timed_endpoints,14019
dbf_slice,wire_length_um,1.51646e+06
tutsan_dbf,bench_cycles_per_sample,6
tutsan_dbf,cell_area_um2,462436
tutsan_dbf,core_area_um2,3.50917e+06
tutsan_dbf,die_area_um2,5.77733e+06
tutsan_dbf,excepted_endpoints,5986
tutsan_dbf,exceptions,18
tutsan_dbf,hold_slack_ns,0.062526
tutsan_dbf,max_delays_ns,67.2727
tutsan_dbf,period_ns,7.2727
tutsan_dbf,power_mw,64.0703
tutsan_dbf,setup_slack_ns,0.18125
tutsan_dbf,synth_cells,13614
tutsan_dbf,timed_endpoints,27172
tutsan_dbf,wire_length_um,2.122e+06
