name,figure,value
dbf_slice,bench_cycles_per_sample,6
dbf_slice,cell_area_um2,325623
dbf_slice,core_area_um2,825425
dbf_slice,die_area_um2,855072
dbf_slice,excepted_endpoints,330
dbf_slice,exceptions,8
dbf_slice,hold_slack_ns,0.104964
dbf_slice,max_delays_ns,18.9091
dbf_slice,period_ns,7.2727
dbf_slice,power_mw,6.12521
dbf_slice,setup_slack_ns,0.701687
dbf_slice,synth_cells,14722
dbf_slice,timed_endpoints,11913
dbf_slice,wire_length_um,996080
dbf_slice_150,bench_cycles_per_sample,6
dbf_slice_150,cell_area_um2,325623
dbf_slice_150,core_area_um2,825425
dbf_slice_150,die_area_um2,855072
dbf_slice_150,excepted_endpoints,330
dbf_slice_150,exceptions,8
dbf_slice_150,hold_slack_ns,0.104964
dbf_slice_150,max_delays_ns,18.6667
dbf_slice_150,period_ns,6.6667
dbf_slice_150,power_mw,7.17926
dbf_slice_150,setup_slack_ns,0.113887
dbf_slice_150,synth_cells,14722
dbf_slice_150,timed_endpoints,11913
dbf_slice_150,wire_length_um,996080
dbf_slice_e8,bench_cycles_per_sample,6
dbf_slice_e8,cell_area_um2,456496
dbf_slice_e8,core_area_um2,1.02254e+06
dbf_slice_e8,die_area_um2,1.05335e+06
dbf_slice_e8,excepted_endpoints,424
dbf_slice_e8,exceptions,8
dbf_slice_e8,hold_slack_ns,0.101688
dbf_slice_e8,max_delays_ns,18.9091
dbf_slice_e8,period_ns,7.2727
dbf_slice_e8,power_mw,8.79521
dbf_slice_e8,setup_slack_ns,0.331132
dbf_slice_e8,synth_cells,21754
dbf_slice_e8,timed_endpoints,15553
dbf_slice_e8,wire_length_um,1.51538e+06
tutsan_dbf,bench_cycles_per_sample,6
tutsan_dbf,cell_area_um2,373850
tutsan_dbf,core_area_um2,3.48885e+06
tutsan_dbf,die_area_um2,5.32178e+06
tutsan_dbf,excepted_endpoints,4854
tutsan_dbf,exceptions,18
tutsan_dbf,hold_slack_ns,0.079943
tutsan_dbf,max_delays_ns,67.2727
tutsan_dbf,period_ns,7.2727
tutsan_dbf,power_mw,34.8813
tutsan_dbf,setup_slack_ns,1.07211
tutsan_dbf,synth_cells,11729
tutsan_dbf,timed_endpoints,22424
tutsan_dbf,wire_length_um,1.72894e+06
tutsan_dbf_150,bench_cycles_per_sample,6
tutsan_dbf_150,cell_area_um2,373850
tutsan_dbf_150,core_area_um2,3.48885e+06
tutsan_dbf_150,die_area_um2,5.32178e+06
tutsan_dbf_150,excepted_endpoints,4854
tutsan_dbf_150,exceptions,18
tutsan_dbf_150,hold_slack_ns,0.079943
tutsan_dbf_150,max_delays_ns,66.6667
tutsan_dbf_150,period_ns,6.6667
tutsan_dbf_150,power_mw,40.2467
tutsan_dbf_150,setup_slack_ns,0.484311
tutsan_dbf_150,synth_cells,11729
tutsan_dbf_150,timed_endpoints,22424
tutsan_dbf_150,wire_length_um,1.72894e+06
tutsan_dbf_dropin,bench_cycles_per_sample,6
tutsan_dbf_dropin,cell_area_um2,374325
tutsan_dbf_dropin,core_area_um2,3.48885e+06
tutsan_dbf_dropin,die_area_um2,5.32178e+06
tutsan_dbf_dropin,excepted_endpoints,4854
tutsan_dbf_dropin,exceptions,18
tutsan_dbf_dropin,hold_slack_ns,0.079943
tutsan_dbf_dropin,max_delays_ns,66.6667
tutsan_dbf_dropin,period_ns,6.6667
tutsan_dbf_dropin,power_mw,40.249
tutsan_dbf_dropin,setup_slack_ns,0.484309
tutsan_dbf_dropin,synth_cells,11725
tutsan_dbf_dropin,timed_endpoints,22424
tutsan_dbf_dropin,wire_length_um,1.73431e+06
tutsan_dbf_e8,bench_cycles_per_sample,6
tutsan_dbf_e8,cell_area_um2,448997
tutsan_dbf_e8,core_area_um2,3.88901e+06
tutsan_dbf_e8,die_area_um2,6.12697e+06
tutsan_dbf_e8,excepted_endpoints,5834
tutsan_dbf_e8,exceptions,18
tutsan_dbf_e8,hold_slack_ns,0.095183
tutsan_dbf_e8,max_delays_ns,67.2727
tutsan_dbf_e8,period_ns,7.2727
tutsan_dbf_e8,power_mw,47.6342
tutsan_dbf_e8,setup_slack_ns,0.520519
tutsan_dbf_e8,synth_cells,13698
tutsan_dbf_e8,timed_endpoints,27269
tutsan_dbf_e8,wire_length_um,2.44743e+06
tutsan_dbf_eco,bench_cycles_per_sample,6
tutsan_dbf_eco,cell_area_um2,376218
tutsan_dbf_eco,core_area_um2,3.48885e+06
tutsan_dbf_eco,die_area_um2,5.32178e+06
tutsan_dbf_eco,excepted_endpoints,4706
tutsan_dbf_eco,exceptions,18
tutsan_dbf_eco,hold_slack_ns,0.083486
tutsan_dbf_eco,max_delays_ns,67.2727
tutsan_dbf_eco,period_ns,7.2727
tutsan_dbf_eco,power_mw,34.9098
tutsan_dbf_eco,setup_slack_ns,0.804207
tutsan_dbf_eco,synth_cells,11785
tutsan_dbf_eco,timed_endpoints,22523
tutsan_dbf_eco,wire_length_um,1.7352e+06
tutsan_dbf_eco_150,bench_cycles_per_sample,6
tutsan_dbf_eco_150,cell_area_um2,376218
tutsan_dbf_eco_150,core_area_um2,3.48885e+06
tutsan_dbf_eco_150,die_area_um2,5.32178e+06
tutsan_dbf_eco_150,excepted_endpoints,4706
tutsan_dbf_eco_150,exceptions,18
tutsan_dbf_eco_150,hold_slack_ns,0.083486
tutsan_dbf_eco_150,max_delays_ns,66.6667
tutsan_dbf_eco_150,period_ns,6.6667
tutsan_dbf_eco_150,power_mw,40.2811
tutsan_dbf_eco_150,setup_slack_ns,0.216406
tutsan_dbf_eco_150,synth_cells,11785
tutsan_dbf_eco_150,timed_endpoints,22523
tutsan_dbf_eco_150,wire_length_um,1.7352e+06
tutsan_dbf_trial,bench_cycles_per_sample,6
tutsan_dbf_trial,cell_area_um2,374325
tutsan_dbf_trial,core_area_um2,3.48885e+06
tutsan_dbf_trial,die_area_um2,5.32178e+06
tutsan_dbf_trial,excepted_endpoints,4854
tutsan_dbf_trial,exceptions,18
tutsan_dbf_trial,hold_slack_ns,0.079943
tutsan_dbf_trial,max_delays_ns,67.2727
tutsan_dbf_trial,period_ns,7.2727
tutsan_dbf_trial,power_mw,34.8833
tutsan_dbf_trial,setup_slack_ns,1.07211
tutsan_dbf_trial,synth_cells,11710
tutsan_dbf_trial,timed_endpoints,22424
tutsan_dbf_trial,wire_length_um,1.73431e+06
