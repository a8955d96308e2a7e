# tutsan_dbf functional mode
source /opt/signoff/sdc.tcl

# The speed grade sets the sample clock's period: 137.5 MHz by default,
# 150 MHz with CLK_SMP_PERIOD=6.6667 in the environment. Setup uncertainty
# is 3% of the period at either grade.
set smp_period 7.2727
if {[info exists ::env(CLK_SMP_PERIOD)]} { set smp_period $::env(CLK_SMP_PERIOD) }
set smp_setup_uncertainty [expr {round(300.0 * $smp_period) / 10000.0}]
set lnk_period 8.0
set apb_period 20.0

# Sample clock
create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
set_clock_uncertainty -setup $smp_setup_uncertainty [get_clocks clk_smp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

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
  # Generated clock on an inner pin, the gate's GCLK, with the gate's own delay in its latency
  create_generated_clock -name clk_bm$beam -source [get_ports clk_smp] -divide_by 1 \
    [stop_gate_output u_slice$beam]
}
set_clock_uncertainty -setup $smp_setup_uncertainty [get_clocks clk_bm*]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bm*]

# Link and APB clocks
create_clock -name clk_lnk -period $lnk_period [get_ports clk_lnk]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.24 [get_clocks clk_lnk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_lnk clk_apb}]

# Scan held off
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Functional timing holds the scan controls off. The layout flow sets SCAN_PORTS_FREE
  # and leaves them free, so that repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_mode]
  # Shift enable off: every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers, loads and fanout
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# West edge, elements on clk_smp
set smp_budget [at_mean_arrival clk_smp]
set_input_delay {*}$smp_budget -max 2.9 [get_ports elm_*]
set_input_delay {*}$smp_budget -min 0.0 [get_ports elm_*]

# East edge, beam words on clk_lnk
set lnk_budget [at_mean_arrival clk_lnk]
set_output_delay {*}$lnk_budget -max 3.6 [get_ports lnk_*]
set_output_delay {*}$lnk_budget -min 0.0 [get_ports lnk_*]

# North edge, APB on clk_apb
set apb_budget [at_mean_arrival clk_apb]
set_input_delay {*}$apb_budget -max 10.0 [get_ports apb_* -filter "direction == input"]
set_input_delay {*}$apb_budget -min 0.0 [get_ports apb_* -filter "direction == input"]
set_output_delay {*}$apb_budget -max 10.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_budget -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports
# Chains 0 to 9 run in clk_smp and the beam clocks, chain 10 in clk_lnk and chain 11 in
# clk_apb. The ports carry no data in this mode, and a fifth of the period on each side
# keeps the chain ends near their pins.
set scan_smp_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_en scan_mode}]
set scan_smp_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$smp_budget -max [expr {0.2 * $smp_period}] $scan_smp_inputs
set_input_delay {*}$smp_budget -min 0.0 $scan_smp_inputs
set_output_delay {*}$smp_budget -max [expr {0.2 * $smp_period}] $scan_smp_outputs
set_output_delay {*}$smp_budget -min 0.0 $scan_smp_outputs
set_input_delay {*}$lnk_budget -max [expr {0.2 * $lnk_period}] [get_ports {scan_in[10]}]
set_input_delay {*}$lnk_budget -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$lnk_budget -max [expr {0.2 * $lnk_period}] [get_ports {scan_out[10]}]
set_output_delay {*}$lnk_budget -min 0.0 [get_ports {scan_out[10]}]
set_input_delay {*}$apb_budget -max [expr {0.2 * $apb_period}] [get_ports {scan_in[11]}]
set_input_delay {*}$apb_budget -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$apb_budget -max [expr {0.2 * $apb_period}] [get_ports {scan_out[11]}]
set_output_delay {*}$apb_budget -min 0.0 [get_ports {scan_out[11]}]

# Resets
# The resets assert asynchronously and are released through synchronizers, so they get a
# bound of the fastest clock period that they reach instead of a clocked budget, and no hold.
set_max_delay $smp_period -ignore_clock_latency -from [get_ports {rst_smp_n rst_lnk_n}]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
# The test reset reaches the flops only while scan_mode is 1, and gets the same bound
set_max_delay $smp_period -ignore_clock_latency -from [get_ports scan_rst_n]
# No hold on any reset input
set_false_path -hold -from [get_ports {rst_smp_n rst_lnk_n rst_apb_n scan_rst_n}]

# Crossings
# clk_smp (with the beam clocks) is asynchronous to clk_lnk and clk_apb. Every crossing
# passes a synchronizer or the FIFO, so each is bounded by the smaller of the two periods,
# measured without clock latency, and has no hold check.
set sample_clocks [get_clocks {clk_smp clk_bm*}]
set_max_delay $smp_period -ignore_clock_latency -from $sample_clocks -to [get_clocks {clk_lnk clk_apb}]
set_max_delay $smp_period -ignore_clock_latency -from [get_clocks {clk_lnk clk_apb}] -to $sample_clocks
# No hold between asynchronous clocks
set_false_path -hold -from $sample_clocks -to [get_clocks {clk_lnk clk_apb}]
# No hold between asynchronous clocks, the other way
set_false_path -hold -from [get_clocks {clk_lnk clk_apb}] -to $sample_clocks
