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
tutsan_dbf_eco,bench_cycles_per_sample,6
tutsan_dbf_eco,cell_area_um2,373345
tutsan_dbf_eco,core_area_um2,3.48885e+06
tutsan_dbf_eco,die_area_um2,5.32178e+06
tutsan_dbf_eco,excepted_endpoints,4854
tutsan_dbf_eco,exceptions,18
tutsan_dbf_eco,hold_slack_ns,0.082762
tutsan_dbf_eco,max_delays_ns,67.2727
tutsan_dbf_eco,period_ns,7.2727
tutsan_dbf_eco,power_mw,33.9256
tutsan_dbf_eco,setup_slack_ns,1.05655
tutsan_dbf_eco,synth_cells,11652
tutsan_dbf_eco,timed_endpoints,22424
tutsan_dbf_eco,wire_length_um,1.73381e+06
tutsan_dbf_trial,bench_cycles_per_sample,6
tutsan_dbf_trial,cell_area_um2,373345
tutsan_dbf_trial,core_area_um2,3.48885e+06
tutsan_dbf_trial,die_area_um2,5.32178e+06
tutsan_dbf_trial,excepted_endpoints,4854
tutsan_dbf_trial,exceptions,18
tutsan_dbf_trial,hold_slack_ns,0.082762
tutsan_dbf_trial,max_delays_ns,67.2727
tutsan_dbf_trial,period_ns,7.2727
tutsan_dbf_trial,power_mw,33.9256
tutsan_dbf_trial,setup_slack_ns,1.05655
tutsan_dbf_trial,synth_cells,11758
tutsan_dbf_trial,timed_endpoints,22424
tutsan_dbf_trial,wire_length_um,1.73381e+06
