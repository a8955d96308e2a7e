name,figure,value
dbf_slice,bench_cycles_per_sample,6
dbf_slice,cell_area_um2,458824
dbf_slice,core_area_um2,1.04683e+06
dbf_slice,die_area_um2,1.07227e+06
dbf_slice,excepted_endpoints,394
dbf_slice,exceptions,8
dbf_slice,hold_slack_ns,0.012049
dbf_slice,max_delays_ns,18.9091
dbf_slice,period_ns,7.2727
dbf_slice,power_mw,12.8106
dbf_slice,setup_slack_ns,0.089403
dbf_slice,synth_cells,25389
dbf_slice,timed_endpoints,14091
dbf_slice,wire_length_um,1.56042e+06
