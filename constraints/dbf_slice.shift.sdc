# dbf_slice, scan shift mode

# clk_bm at the 25 MHz shift rate
set period 40.0
create_clock -name clk_bm -period $period [get_ports clk_bm]
set_clock_uncertainty -setup 1.2 [get_clocks clk_bm]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bm]

# In shift every flop takes its scan input and the resets come from the test
# pin
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# OCV on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# Port budgets, the same 40% share of the shift period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_bm]
set budget [expr {0.6 * $period}]
set data_inputs [get_ports {smp_* frm_* gen_* cfg_req cfg_write cfg_sram cfg_addr* cfg_half cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# In scan modes rst_bm_n carries the test reset straight to every flop. It
# is held while the chains shift, so only its wire is bounded and its
# removal side is not a clocked hold check
set_max_delay -ignore_clock_latency [expr {0.4 * $period}] -from [get_ports rst_bm_n]
set_false_path -hold -from [get_ports rst_bm_n]
