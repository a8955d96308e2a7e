# Insertion delay of each clock port and skew across the slices' leaves

source [file join [file dirname [info script]] corner_rc.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance $::env(TECH_LEF)
if {$::env(PARASITICS) eq "extracted"} {
  set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
  read_spef [dict get $spefs $::env(CORNER)]
} else {
  set_corner_rc $::env(CORNER)
  estimate_parasitics -$::env(PARASITICS)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Limits in ns: insertion from the port, and skew
set limits {
  clk_smp {5.1 0.7}
  clk_lnk {2.7 0.5}
  clk_apb {2.7 0.5}
}

source [file join [file dirname [file dirname [info script]]] slice_latency.tcl]
::read_slice_latency $::env(SLICE_LIB)

# Early and late arrival of the rising clock edge at a pin
proc ::rise_arrival {pin} {
  with_output_to_variable report {report_arrival -digits 4 $pin}
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    utl::error FLW 983 "no rising clock edge reaches [get_full_name $pin]"
  }
  list $early $late
}

set failures 0
proc ::check {name value limit} {
  if {$value > $limit} {
    puts [format "FAIL %s %.3f ns over the limit of %.2f ns" $name $value $limit]
    incr ::failures
  }
}

# The slices' leaves: pin arrival plus the view's internal latency
set slice_low {}
set slice_high {}
foreach beam {0 1 2 3} {
  set pin [get_pins u_slice$beam/clk_bm]
  lassign [::rise_arrival $pin] early late
  set slew [get_property $pin slew_max]
  set low [expr {$late + [::slice_latency min $slew]}]
  set high [expr {$late + [::slice_latency max $slew]}]
  lappend slice_low $low
  lappend slice_high $high
  puts [format "u_slice%d: clock pin %.3f ns (slew %.3f), leaves %.3f to %.3f ns" $beam $late $slew $low $high]
}
set slice_skew [expr {[tcl::mathfunc::max {*}$slice_high] - [tcl::mathfunc::min {*}$slice_low]}]

# Each clock port over the top's own registers, the slices added to clk_smp
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set lates {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dbf_slice"} {
      continue
    }
    lassign [::rise_arrival $pin] early late
    lappend lates $late
  }
  if {[llength $lates] == 0} {
    utl::error FLW 984 "no register is clocked by $clock"
  }
  set low [tcl::mathfunc::min {*}$lates]
  set high [tcl::mathfunc::max {*}$lates]
  puts [format "%s: %d top sinks from %.3f to %.3f ns, skew %.3f ns" $clock [llength $lates] $low $high [expr {$high - $low}]]
  if {$clock eq "clk_smp"} {
    set low [tcl::mathfunc::min $low {*}$slice_low]
    set high [tcl::mathfunc::max $high {*}$slice_high]
    puts [format "clk_smp: with the slices' leaves from %.3f to %.3f ns, skew %.3f ns" $low $high [expr {$high - $low}]]
    puts [format "clk_smp: skew across the slices' leaves %.3f ns" $slice_skew]
    ::check "clk_smp skew across the slices" $slice_skew $skew_limit
  } else {
    ::check "$clock skew" [expr {$high - $low}] $skew_limit
  }
  puts [format "%s: insertion delay %.3f ns" $clock $high]
  ::check "$clock insertion delay" $high $insertion_limit
}

puts "clock report: $failures failures"
if {$failures > 0} {
  exit 1
}
