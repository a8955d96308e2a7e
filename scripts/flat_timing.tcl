# Flat timing of the top with the four slices' routed netlists, one mode and
# corner a session

foreach name {MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat ERROR $name is not set"
    exit 1
  }
}
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set run $::env(MODE)${grade}_$::env(CORNER)
set latency_limit 0.15
set insertion_limit 5.1
set skew_limit 0.7
set lnk_apb_insertion_limit 2.7
set lnk_apb_skew_limit 0.5
set failures {}

proc judge {name value limit pass} {
  global run failures
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { lappend failures $name }
  puts [format "%-13s %-34s %8.3f ns  %-10s %s" $run $name $value $limit $verdict]
}

proc stop {message} {
  global run
  puts "$run ERROR $message"
  puts "$run flat timing FAIL"
  exit 1
}

# Mean of the early and late arrival of the rising clock edge at a register's
# clock pin, so that the derates cancel
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
    stop "no clock reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_pin {cell} {
  set pins [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} { return "" }
  return [lindex $pins 0]
}

proc worst_slack {ends} {
  set worst 1e9
  foreach end $ends { set worst [expr {min($worst, [get_property $end slack])}] }
  return $worst
}

# Clock pins of a clock's registers and SRAMs, without the clock gates.
# Linked from Liberty alone, no cell is a macro, so the SRAMs are told apart
# by their memory attribute.
proc clock_sinks {clock {kind all}} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set memory [get_property $cell is_memory]
    if {($kind eq "registers" && $memory) || ($kind eq "memories" && !$memory)} continue
    lappend sinks $pin
  }
  return $sinks
}

# Earliest and latest latency over a list of clock pins
proc spread {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set time [latency $pin]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  return [list $low $high]
}

# Inputs
foreach name {LIB_FILES NETLISTS TOP_SPEF SLICE_SPEFS SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(TOP_SPEF) $::env(SDC_FILE)] {
  if {![file readable $file]} { stop "missing $file" }
}
set slice_spefs $::env(SLICE_SPEFS)
dict for {copy file} $slice_spefs {
  if {![file readable $file]} { stop "missing $file for $copy" }
}

# Design
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier tutsan_dbf

set slices [lsort [lmap cell [get_cells -filter "ref_name == dbf_slice"] { get_full_name $cell }]]
if {[llength $slices] != 4} { stop "found [llength $slices] slice copies, not 4" }

# Parasitics, the slice's own file read into each copy
if {[catch {read_spef $::env(TOP_SPEF)} message]} { stop "top SPEF not read: $message" }
foreach slice $slices {
  if {![dict exists $slice_spefs $slice]} { stop "no SPEF given for $slice" }
  if {[catch {read_spef -path $slice [dict get $slice_spefs $slice]} message]} {
    stop "SPEF of $slice not read: $message"
  }
}

# Every driver must be annotated but the tie cells, whose nets carry no
# wire, and drivers without a load (the ECO leaves one such gate in place)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded {}
set counted ""
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} { set counted $count; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    if {$count > 0} { stop "$count drivers are partly annotated" }
    continue
  }
  set pin [get_pins -quiet $line]
  if {[llength $pin] != 1} { stop "unparsed annotation line: $line" }
  if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set net [get_nets -of_objects $pin]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
    lappend unloaded $line
    continue
  }
  lappend unannotated $line
}
if {$counted eq ""} { stop "no annotation summary" }
puts "$run parasitics: $counted drivers without parasitics, [llength $unloaded] of them without a load\
  ([lrange $unloaded 0 9]), [llength $unannotated] others not tie cells"
if {[llength $unannotated]} {
  puts "$run first drivers without parasitics: [lrange $unannotated 0 9]"
  stop "parasitics missing on [llength $unannotated] nets"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sample clock period
# A graded run must time the period of its grade, which the constraints take
# from CLK_SMP_PERIOD. The shift mode's clocks do not depend on the grade.
set smp_clock [get_clocks -quiet clk_smp]
if {[llength $smp_clock] != 1} { stop "no clock clk_smp" }
set smp_period [get_property $smp_clock period]
set smp_rate [format "%.1f MHz" [expr {1000.0 / $smp_period}]]
if {$grade ne ""} {
  if {![info exists ::env(CLK_SMP_PERIOD)] || abs($smp_period - $::env(CLK_SMP_PERIOD)) > 1e-3} {
    stop [format "clk_smp period %.4f ns in the constraints, not the grade's CLK_SMP_PERIOD" $smp_period]
  }
  puts [format "%s clk_smp period %.4f ns (%s), grade %s" $run $smp_period $smp_rate $grade]
} elseif {$::env(MODE) eq "shift"} {
  puts [format "%s clk_smp period %.4f ns, shift timing is the same at both grades" $run $smp_period]
} else {
  puts [format "%s clk_smp period %.4f ns" $run $smp_period]
}

# Whole block
set setup_all [worst_slack [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]]
set hold_all [worst_slack [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]]
puts "$run worst paths"
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Paths across the slice boundary
# One search per copy and direction, so that a top register that captures
# from all four slices is paired with a register in each of them.
set pairs {}
foreach direction {in out} { foreach side {max min} { set worst($direction,$side) 1e9 } }
foreach slice $slices {
  set pins(in) [get_pins -of_objects [get_cells $slice] -filter "direction == input && name != clk_bm"]
  set pins(out) [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
  foreach direction {in out} {
    foreach side {max min} {
      set ends [find_timing_paths -through $pins($direction) -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint]
      if {![llength $ends]} { stop "no $side paths $direction of $slice" }
      set slack [worst_slack $ends]
      set worst($direction,$side) [expr {min($worst($direction,$side), $slack)}]
      puts [format "%s %s %s %s: %d paths, worst slack %.3f ns" $run $slice $direction $side [llength $ends] $slack]
      if {$side ne "max"} continue
      foreach end $ends {
        # A path from or to a port has no register on that side, and the
        # endpoint clock pin of a port path names an unrelated register
        set start [get_property $end startpoint]
        if {[get_property $start is_port] || [get_property [get_property $end endpoint] is_port]} continue
        set launch [clock_pin [get_cells -of_objects $start]]
        set capture [get_property $end endpoint_clock_pin]
        if {$launch eq "" || $capture eq ""} continue
        set top [expr {$direction eq "in" ? $launch : $capture}]
        set own [expr {$direction eq "in" ? $capture : $launch}]
        dict set pairs [get_full_name $top],[get_full_name $own] [list $slice $top $own]
      }
    }
  }
}

# Insertion delay and skew of clk_smp at the registers and SRAMs
set insertion 0.0
set top_low 1e9
set top_count 0
foreach pin [clock_sinks clk_smp] {
  set time [latency $pin]
  set insertion [expr {max($insertion, $time)}]
  if {[lindex [split [get_full_name $pin] /] 0] ni $slices} {
    set top_low [expr {min($top_low, $time)}]
    incr top_count
  }
}
if {!$top_count} { stop "clk_smp reaches no top register" }
puts [format "%s clk_smp: %d top registers, latency %.3f to %.3f ns" $run $top_count $top_low $insertion]

# The slices' SRAM clock pins are scheduled early on purpose, so the skew
# across the slices is also given for the registers and the SRAMs apart.
# The limit holds for both together.
set slice_registers {}
set slice_memories {}
foreach clock {clk_bm0 clk_bm1 clk_bm2 clk_bm3} {
  set registers [clock_sinks $clock registers]
  set memories [clock_sinks $clock memories]
  if {![llength $registers]} { stop "$clock reaches no register" }
  if {![llength $memories]} { stop "$clock reaches no SRAM" }
  foreach pin [concat $registers $memories] {
    set time [latency $pin]
    set slice [lindex [split [get_full_name $pin] /] 0]
    set latest($slice) [expr {[info exists latest($slice)] ? max($latest($slice), $time) : $time}]
  }
  puts [format "%s %s: %d registers at %.3f to %.3f ns, %d SRAMs at %.3f to %.3f ns" $run $clock \
    [llength $registers] {*}[spread $registers] [llength $memories] {*}[spread $memories]]
  lappend slice_registers {*}$registers
  lappend slice_memories {*}$memories
}
lassign [spread [concat $slice_registers $slice_memories]] slice_low slice_high
set insertion [expr {max($insertion, $slice_high)}]
set skew [expr {$slice_high - $slice_low}]
lassign [spread $slice_registers] register_low register_high
lassign [spread $slice_memories] memory_low memory_high
puts [format "%s clk_smp skew across slices %.3f ns: registers %.3f to %.3f ns (%.3f), SRAMs %.3f to %.3f ns (%.3f)" \
  $run $skew $register_low $register_high [expr {$register_high - $register_low}] \
  $memory_low $memory_high [expr {$memory_high - $memory_low}]]

# Insertion delay and skew of the link and APB clocks
foreach clock {clk_lnk clk_apb} {
  set sinks [clock_sinks $clock]
  if {![llength $sinks]} { stop "$clock reaches no register" }
  lassign [spread $sinks] low high
  set insertion_of($clock) $high
  set skew_of($clock) [expr {$high - $low}]
  puts [format "%s %s: %d registers, latency %.3f to %.3f ns" $run $clock [llength $sinks] $low $high]
}

# Latency difference at the boundary registers
if {![dict size $pairs]} { stop "no register pairs across the boundary" }
puts "$run boundary: [dict size $pairs] pairs of registers"
set low 1e9
set high -1e9
foreach slice $slices {
  set range($slice) {1e9 -1e9}
  set against_latest($slice) {1e9 -1e9}
  set over($slice) 0
}
dict for {key pair} $pairs {
  lassign $pair slice top own
  set gap [expr {[latency $top] - [latency $own]}]
  if {abs($gap) > $latency_limit} { incr over($slice) }
  if {$gap < $low} { set low $gap; set low_pair $pair }
  if {$gap > $high} { set high $gap; set high_pair $pair }
  lassign $range($slice) from to
  set range($slice) [list [expr {min($from, $gap)}] [expr {max($to, $gap)}]]
  set gap [expr {[latency $top] - $latest($slice)}]
  lassign $against_latest($slice) from to
  set against_latest($slice) [list [expr {min($from, $gap)}] [expr {max($to, $gap)}]]
}
foreach slice $slices {
  puts [format "%s %s boundary latency, top minus slice: %+.3f to %+.3f ns, %d pairs over %.2f ns (%+.3f to %+.3f against the latest leaf)" \
    $run $slice {*}$range($slice) $over($slice) $latency_limit {*}$against_latest($slice)]
}
foreach {label gap pair} [list earliest $low $low_pair latest $high $high_pair] {
  lassign $pair slice top own
  puts [format "%s %s top register: %s at %.3f ns against %s at %.3f ns (%+.3f)" $run $label \
    [get_full_name $top] [latency $top] [get_full_name $own] [latency $own] $gap]
}
set latency_gap [expr {max(abs($low), abs($high))}]
puts [format "%s boundary latency difference %.3f ns, %.0f ps in hand against %.2f ns" $run $latency_gap \
  [expr {1000 * ($latency_limit - $latency_gap)}] $latency_limit]

# Summary
puts "$run summary"
judge "setup slack, whole block" $setup_all ">= 0" [expr {$setup_all >= 0}]
judge "setup slack, top to slice" $worst(in,max) ">= 0" [expr {$worst(in,max) >= 0}]
judge "setup slack, slice to top" $worst(out,max) ">= 0" [expr {$worst(out,max) >= 0}]
judge "hold slack, whole block" $hold_all ">= 0" [expr {$hold_all >= 0}]
judge "hold slack, top to slice" $worst(in,min) ">= 0" [expr {$worst(in,min) >= 0}]
judge "hold slack, slice to top" $worst(out,min) ">= 0" [expr {$worst(out,min) >= 0}]
judge "boundary latency difference" $latency_gap "<= $latency_limit" [expr {$latency_gap <= $latency_limit}]
judge "clk_smp insertion delay" $insertion "<= $insertion_limit" [expr {$insertion <= $insertion_limit}]
judge "clk_smp skew across slices" $skew "<= $skew_limit" [expr {$skew <= $skew_limit}]
foreach clock {clk_lnk clk_apb} {
  judge "$clock insertion delay" $insertion_of($clock) "<= $lnk_apb_insertion_limit" \
    [expr {$insertion_of($clock) <= $lnk_apb_insertion_limit}]
  judge "$clock skew" $skew_of($clock) "<= $lnk_apb_skew_limit" [expr {$skew_of($clock) <= $lnk_apb_skew_limit}]
}

if {[llength $failures]} {
  puts "$run flat timing FAIL: [join $failures {, }]"
  exit 1
}
puts "$run flat timing PASS"
