# Clock latency of the top's boundary registers against the slice registers
# on the same paths, once the clock tree is built

source [file join [file dirname [info script]] backend corner_rc.tcl]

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

# Limit of the stage
set limit $::env(BOUNDARY_LIMIT)

# Latency inside the slice of the registers behind each pin, from the
# routed slice at this corner
set table [open $::env(SLICE_BOUNDARY)]
set inside {}
foreach line [split [read $table] "\n"] {
  if {[regexp {^(\S+) ([-\d.]+) ([-\d.]+) \d+$} $line -> pin low high]} {
    dict set inside $pin [list $low $high]
  } elseif {$line ne "" && ![string match "#*" $line]} {
    utl::error FLW 961 "unparsed line in $::env(SLICE_BOUNDARY): $line"
  }
}
close $table
if {![dict size $inside]} {
  utl::error FLW 964 "$::env(SLICE_BOUNDARY) lists no pins"
}

# The table holds at the slew that it was measured with; the slice's timing
# view of this corner gives how the latency moves with the slew at its pin
source [file join [file dirname [info script]] slice_latency.tcl]
::read_slice_latency $::env(SLICE_LIB)
set measured_slew $::env(SLICE_CLOCK_SLEW)

# Mean of the early and late arrival of the rising clock edge, so that the
# derates cancel
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    utl::error FLW 962 "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin_of {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} { return "" }
  return [lindex $pins 0]
}

# Each pair: a top register and the slice registers behind the slice pin
# that its path crosses
set worst 0.0
set all_low 1e9
set all_high -1e9
foreach beam {0 1 2 3} {
  set slice u_slice$beam
  set clock [get_pins $slice/clk_bm]
  set slew [get_property $clock slew_max]
  set arrival [latency $clock]
  set clock_pin [expr {$arrival + [::slice_latency max $slew] - [::slice_latency max $measured_slew]}]
  set low 1e9
  set high -1e9
  set pairs 0
  set registers {}
  foreach pin [get_pins $slice/* -filter "direction != inout"] {
    set name [get_property $pin lib_pin_name]
    if {![dict exists $inside $name]} continue
    set tops {}
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set cell [get_cells -of_objects $start]
        if {[get_property $cell ref_name] ne "dbf_slice"} {
          lappend tops [clock_pin_of $cell]
        }
      }
    } else {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        set cell [get_cells -of_objects $end]
        if {[get_property $cell ref_name] ne "dbf_slice"} {
          lappend tops [clock_pin_of $cell]
        }
      }
    }
    lassign [dict get $inside $name] inner_low inner_high
    foreach top [lsort -unique [lsearch -all -inline -not -exact $tops ""]] {
      set time [latency $top]
      set early_gap [expr {$time - $clock_pin - $inner_high}]
      set late_gap [expr {$time - $clock_pin - $inner_low}]
      if {$early_gap < $low} { set low $early_gap; set low_pair "[get_full_name $top] $name" }
      if {$late_gap > $high} { set high $late_gap; set high_pair "[get_full_name $top] $name" }
      lappend registers [get_full_name $top]
      incr pairs
    }
  }
  if {!$pairs} {
    utl::error FLW 965 "no top register meets $slice"
  }
  set worst [expr {max($worst, abs($low), abs($high))}]
  set all_low [expr {min($all_low, $low)}]
  set all_high [expr {max($all_high, $high)}]
  puts [format "%s: clock pin at %.3f ns (slew %.3f), %d boundary registers in %d pairs, top minus slice %+.3f to %+.3f ns" \
    $slice $arrival $slew [llength [lsort -unique $registers]] $pairs $low $high]
  puts "$slice: earliest pair $low_pair, latest pair $high_pair"
}

puts [format "boundary difference %+.3f to %+.3f ns, worst %.3f ns, limit %.2f ns" $all_low $all_high $worst $limit]
if {$worst > $limit} {
  utl::error FLW 963 "boundary registers are more than $limit ns from the slice registers on their paths"
}
