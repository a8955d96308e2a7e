# Worst slack of a routed block's boundary paths at one corner: setup and
# hold of the paths from its inputs and of those to its outputs, on
# extracted wires. These are the paths whose timing the block's views carry
# to the level above.

source [file join [file dirname [info script]] corner_parasitics.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set spefs [write_corner_spefs $::env(SPEF_DIR) $::env(CORNER)]
read_spef [dict get $spefs $::env(CORNER)]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst {side delay} {
  set points [expr {$side eq "from" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
  set paths [find_timing_paths {*}$points -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path $side the ports"
  }
  set path [lindex $paths 0]
  return [list [format "%+.3f" [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(OUT_FILE) w]
foreach side {from to} {
  foreach {check delay} {setup max hold min} {
    lassign [worst $side $delay] slack start end
    set line [format "%s %s %s: %s ns (%s -> %s)" $::env(CORNER) $check [expr {$side eq "from" ? "from inputs" : "to outputs"}] $slack $start $end]
    puts $out $line
    puts $line
  }
}
close $out
