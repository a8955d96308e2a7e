# Clock arrival at the top's boundary registers against each slice's leaf
# latency, once the clock tree is built

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set limit 0.15

# The slices' leaves are as late as the max_clock_tree_path of their view
# at the slew on their clock pin
source [file join [file dirname [info script]] slice_latency.tcl]
::read_slice_latency $::env(SLICE_LIB)

# Late arrival of the rising clock edge at a pin
proc rise_arrival {pin} {
  with_output_to_variable report { report_arrival -digits 4 $pin }
  if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $report -> late]} {
    utl::error FLW 962 "no clock arrives at [get_full_name $pin]"
  }
  return $late
}

set worst 0.0
foreach beam {0 1 2 3} {
  set slice u_slice$beam
  set clock_pin [get_pins $slice/clk_bm]
  set leaf [expr {[rise_arrival $clock_pin] + [::slice_latency max [get_property $clock_pin slew_max]]}]

  # Registers that launch into the slice and those that capture from it
  set clock_pins {}
  foreach pin [get_pins $slice/* -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[string match */CLK [get_full_name $start]]} {
        lappend clock_pins [get_full_name $start]
      }
    }
  }
  foreach pin [get_pins $slice/* -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
      if {[llength $clock] == 1} {
        lappend clock_pins [get_full_name $clock]
      }
    }
  }
  # The slice's own clock pin launches its outputs and is no boundary register
  set clock_pins [lsearch -all -inline -not -glob [lsort -unique $clock_pins] u_slice*]

  set low 1e9
  set high -1e9
  foreach name $clock_pins {
    set gap [expr {[rise_arrival [get_pins $name]] - $leaf}]
    set low [expr {min($low, $gap)}]
    set high [expr {max($high, $gap)}]
  }
  set worst [expr {max($worst, abs($low), abs($high))}]
  puts [format "%s: leaves at %.3f ns, %d boundary registers from %+.3f to %+.3f ns" \
    $slice $leaf [llength $clock_pins] $low $high]
}

puts [format "worst boundary difference %.3f ns, limit %.2f ns" $worst $limit]
if {$worst > $limit} {
  utl::error FLW 963 "boundary registers are more than $limit ns from the slices' leaves"
}
