# dbf_slice, functional mode

# clk_bm, the slice's gated beam clock. The speed grade sets the period:
# 137.5 MHz by default, 150 MHz with CLK_SMP_PERIOD=6.6667 in the
# environment. Setup uncertainty is 3% of the period at either grade.
set period 7.2727
if {[info exists ::env(CLK_SMP_PERIOD)]} { set period $::env(CLK_SMP_PERIOD) }
set setup_uncertainty [expr {round(300.0 * $period) / 10000.0}]
create_clock -name clk_bm -period $period [get_ports clk_bm]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_bm]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bm]

# Scan is held off in the functional mode, which never shifts and keeps the
# synchronized reset. The layout flow sets SCAN_PORTS_FREE and leaves both
# free, so that repair also sees the shift paths, which with gated branches
# run between registers of different clock latency.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets, 40% of the period on each side of the slice boundary,
# counted from the mean clock arrival at the slice registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bm]
set budget [expr {0.6 * $period}]
set data_inputs [get_ports {smp_* frm_* gen_* cfg_req cfg_write cfg_sram cfg_addr* cfg_half cfg_wdata* scan_in*}]
if {[info exists ::env(SCAN_PORTS_FREE)]} {
  # Free scan controls get the same share of the period as the data
  set data_inputs [get_ports {smp_* frm_* gen_* cfg_req cfg_write cfg_sram cfg_addr* cfg_half cfg_wdata* scan_in* scan_en scan_mode}]
}
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_bm_n asserts asynchronously and is released by the slice's own
# synchronizer, so only its wire is bounded, at the slice's 40% share, and
# its removal side is not a clocked hold check
set_max_delay -ignore_clock_latency [expr {0.4 * $period}] -from [get_ports rst_bm_n]
set_false_path -hold -from [get_ports rst_bm_n]
