# Clock latency inside the routed slice of the registers behind each of its
# pins, at one corner, from the slice's own extracted wires

source [file join [file dirname [info script]] backend corner_rc.tcl]

set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance $::env(TECH_LEF)
set spefs [write_corner_spefs $::env(SPEF_DIR) $corner]
read_spef [dict get $spefs $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The tree is judged from the clock pin, with the slew there that the top
# drives. Mean of early and late arrival, so that the derates cancel.
set clock_port [get_ports clk_bm]
set_input_transition $::env(CLOCK_SLEW) $clock_port
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    utl::error FLW 991 "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin_of {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} { return "" }
  return [lindex $pins 0]
}

# Registers that capture from each input and launch each output. The
# clock and reset pins and the scan chain ends have none to pair with.
set out [open $::env(OUT_FILE) w]
puts $out "# pin min_ns max_ns registers, corner $corner, clock pin slew $::env(CLOCK_SLEW) ns"
set all {}
set pins 0
foreach port [get_ports * -filter "direction != inout"] {
  set name [get_full_name $port]
  if {$name in {clk_bm rst_bm_n} || [string match scan_* $name]} continue
  set registers {}
  if {[get_property $port direction] eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      set pin [clock_pin_of [get_cells -of_objects $end]]
      if {$pin ne ""} { lappend registers $pin }
    }
  } else {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      set pin [clock_pin_of [get_cells -of_objects $start]]
      if {$pin ne ""} { lappend registers $pin }
    }
  }
  if {![llength $registers]} continue
  set times [lmap pin [lsort -unique $registers] { latency $pin }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lappend all {*}$times
  incr pins
  puts $out [format "%s %.4f %.4f %d" $name $low $high [llength $times]]
}
close $out
if {$pins == 0} {
  utl::error FLW 992 "no slice pin has a register behind it"
}

# Every register, for the spread of the whole tree
set leaves [lmap pin [all_registers -clock_pins -edge_triggered] { latency $pin }]
puts [format "%s: %d pins, boundary registers %.3f to %.3f ns, all registers %.3f to %.3f ns" $corner $pins \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [tcl::mathfunc::min {*}$leaves] [tcl::mathfunc::max {*}$leaves]]
