# The eight revision bits' paths through their muxes' select pins, timed at
# one corner with extracted wires. A bit whose mux passes a constant would
# have no such path; every bit must have one, with positive slack.

source [file join [file dirname [file dirname [info script]]] top backend corner_rc.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_cut_resistance $::env(TECH_LEF)
set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
read_spef [dict get $spefs $::env(CORNER)]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The speed grade comes from the environment; an SDC that ignored it would
# time both grades alike
set period [get_property [get_clocks clk_smp] period]
set grade [format "clk_smp %.4f ns" $period]
if {[info exists ::env(CLK_SMP_PERIOD)] && abs($period - $::env(CLK_SMP_PERIOD)) > 1e-4} {
  puts "REVISION PATHS FAIL: $grade, where CLK_SMP_PERIOD is $::env(CLK_SMP_PERIOD)"
  exit 1
}

set failed 0
set worst {setup {} hold {}}
for {set bit 0} {$bit < 8} {incr bit} {
  set pins [get_pins -quiet "u_regs.u_revision.g_bit\\\[$bit\\\].u_mux/S"]
  if {[llength $pins] != 1} {
    puts "revision bit $bit: no mux"
    incr failed
    continue
  }
  foreach {delay kind} {max setup min hold} {
    set paths [find_timing_paths -through $pins -path_delay $delay]
    if {[llength $paths] == 0} {
      puts "revision bit $bit: no $kind path through its mux"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "revision bit %d %s: %s to %s, slack %.3f ns" $bit $kind \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $slack]
    if {$slack < 0} {
      incr failed
    }
    if {[dict get $worst $kind] eq "" || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
}
if {$failed} {
  puts "REVISION PATHS FAIL: $failed at $::env(CORNER), $grade"
  exit 1
}
puts [format "REVISION PATHS PASS: 8 bits timed through their muxes at %s, %s, setup %+.3f ns, hold %+.3f ns" \
  $::env(CORNER) $grade [dict get $worst setup] [dict get $worst hold]]
