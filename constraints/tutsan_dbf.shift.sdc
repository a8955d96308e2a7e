# tutsan_dbf scan shift mode
source /opt/signoff/sdc.tcl

set shift_period 40.0

# Clocks, all at the shift rate
create_clock -name clk_smp -period $shift_period [get_ports clk_smp]
create_clock -name clk_lnk -period $shift_period [get_ports clk_lnk]
create_clock -name clk_apb -period $shift_period [get_ports clk_apb]

# Beam clocks behind the stop gates
# Each beam clock is defined on the output of the stop gate that feeds its slice. The walk
# goes back from the slice's clock pin through any tree buffers, so names don't matter.
proc stop_gate_output {slice} {
  set pin [get_pins $slice/clk_bm]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      return $driver
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "no stop gate drives $slice/clk_bm"
}
foreach beam {0 1 2 3} {
  # Generated clock on an inner pin, the gate's GCLK, which scan_mode holds open
  create_generated_clock -name clk_bm$beam -source [get_ports clk_smp] -divide_by 1 \
    [stop_gate_output u_slice$beam]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode and shift enable
# Shift timing: scan_mode opens the stop gates and takes every reset from scan_rst_n
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets, 40% of the shift period on each side
set port_delay [expr {0.4 * $shift_period}]
set smp_budget [at_mean_arrival clk_smp]
set lnk_budget [at_mean_arrival clk_lnk]
set apb_budget [at_mean_arrival clk_apb]

# West edge
set smp_inputs [get_ports {elm_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$smp_budget -max $port_delay $smp_inputs
set_input_delay {*}$smp_budget -min 0.0 $smp_inputs
set_output_delay {*}$smp_budget -max $port_delay $smp_outputs
set_output_delay {*}$smp_budget -min 0.0 $smp_outputs

# East edge and the link chain
set_input_delay {*}$lnk_budget -max $port_delay [get_ports {scan_in[10]}]
set_input_delay {*}$lnk_budget -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$lnk_budget -max $port_delay [get_ports {lnk_* scan_out[10]}]
set_output_delay {*}$lnk_budget -min 0.0 [get_ports {lnk_* scan_out[10]}]

# North edge and the APB chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[11]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[11]}]
set_input_delay {*}$apb_budget -max $port_delay $apb_inputs
set_input_delay {*}$apb_budget -min 0.0 $apb_inputs
set_output_delay {*}$apb_budget -max $port_delay $apb_outputs
set_output_delay {*}$apb_budget -min 0.0 $apb_outputs

# Resets
# In shift every domain and every reset synchronizer's own flops take their reset from
# scan_rst_n, so the functional resets reach no flop and may move. All are asynchronous, so
# each is bounded by the shift period instead of a clocked budget.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_smp_n rst_lnk_n rst_apb_n scan_rst_n}]
# No hold on any reset input
set_false_path -hold -from [get_ports {rst_smp_n rst_lnk_n rst_apb_n scan_rst_n}]

# Crossings
# Chains stay inside one clock domain, and the clocks stay asynchronous as in the
# functional mode: each crossing is bounded by the shift period, without clock latency.
set sample_clocks [get_clocks {clk_smp clk_bm*}]
set_max_delay $shift_period -ignore_clock_latency -from $sample_clocks -to [get_clocks {clk_lnk clk_apb}]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks {clk_lnk clk_apb}] -to $sample_clocks
# No hold between asynchronous clocks
set_false_path -hold -from $sample_clocks -to [get_clocks {clk_lnk clk_apb}]
# No hold between asynchronous clocks, the other way
set_false_path -hold -from [get_clocks {clk_lnk clk_apb}] -to $sample_clocks
