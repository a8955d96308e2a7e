# Rotator and interpolator slack of a trial slice netlist, with ideal clocks
# and no wires. TRIAL names the trial's build folder.
set trial $::env(TRIAL)
read_liberty $::env(STD_LIB_slow)
read_liberty $::env(SRAM_LIB_slow)
read_verilog $trial/dbf_slice/synth/dbf_slice.v
link_design dbf_slice
set ::env(CLK_SMP_PERIOD) 7.2727
source $trial/dbf_slice/synthesis.sdc

report_checks -to [get_pins -hierarchical u_rotator*sum_*/D] -format end -group_path_count 3
report_checks -to [get_pins -hierarchical g_element*acc_*/D] -format end -group_path_count 1
