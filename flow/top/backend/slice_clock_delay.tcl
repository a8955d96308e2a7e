# Slice clock pins delayed until the boundary pairs start early
#
# The tree builder aims the top's boundary registers at the slice registers
# on their paths, but lands them 0.1 to 0.3 ns off that aim, late in some
# builds and early in others. The leaf trims after routing delay a leaf
# easily and can move one earlier only by a stage, so the pairs are set
# early here: while their midpoint at the slow corner is later than
# SLICE_CLOCK_DELAY_FROM, every slice clock pin gets one more
# SLICE_CLOCK_DELAY_CELL behind its stop gate, up to SLICE_CLOCK_DELAY_MAX.
# Run it after the SRAM clock move, which loads the upper nets of the tree.

# Measured as the flow's boundary check measures, with the technology LEF's
# via resistance and each corner's capacitance scale. The platform's values,
# which the repair below works with, are set again afterwards.
source $::env(DESIGN_DIR)/backend/corner_rc.tcl
set_cut_resistance $::env(TECH_LEF)
set_corner_rc {slow fast}
estimate_parasitics -placement

# Latency inside the slice behind each pin, from the routed slice at the
# slow corner (the top's slice_boundary table)
set table [open [file join [file dirname $::env(FLOORPLAN_GEN)] slice_boundary slow.txt]]
set inside {}
foreach line [split [read $table] "\n"] {
  if {[regexp {^(\S+) ([-\d.]+) ([-\d.]+) \d+$} $line -> pin low high]} {
    dict set inside $pin [list $low $high]
  }
}
close $table

proc slow_latency {pin} {
  with_output_to_variable report { report_arrival -scene slow -digits 4 $pin }
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $report -> early late]} {
    utl::error FLW 874 "no clock reaches [get_full_name $pin] at the slow corner"
  }
  expr {($early + $late) / 2.0}
}

# Each top register's clock pin with the slice pins that its paths cross
set pairs {}
foreach slice [get_cells -filter "ref_name == dbf_slice"] {
  set name [get_full_name $slice]
  foreach pin [get_pins -of_objects $slice -filter "direction != inout"] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $inside $port]} continue
    if {[get_property $pin direction] eq "input"} {
      set ends [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set ends [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach end $ends {
      set cell [get_cells -of_objects $end]
      if {[get_property $cell ref_name] eq "dbf_slice"} continue
      set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
      if {[llength $clock] == 1} {
        lappend pairs [list $clock $name $port]
      }
    }
  }
}
if {![llength $pairs]} {
  utl::error FLW 875 "no top register meets a slice"
}

proc boundary_midpoint {pairs inside} {
  set low 1e9
  set high -1e9
  foreach pair $pairs {
    lassign $pair clock slice port
    if {![info exists pin_time($slice)]} {
      set pin_time($slice) [slow_latency [get_pins $slice/clk_bm]]
    }
    lassign [dict get $inside $port] inner_low inner_high
    set time [slow_latency $clock]
    set low [expr {min($low, $time - $pin_time($slice) - $inner_high)}]
    set high [expr {max($high, $time - $pin_time($slice) - $inner_low)}]
  }
  list $low $high [expr {($low + $high) / 2.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set added 0} {1} {incr added} {
  lassign [boundary_midpoint $pairs $inside] low high middle
  utl::info FLW 876 [format "%d delay cells a slice: top minus slice %+.3f to %+.3f ns at the slow corner, midpoint %+.3f ns" \
    $added $low $high $middle]
  if {$middle <= $::env(SLICE_CLOCK_DELAY_FROM) || $added >= $::env(SLICE_CLOCK_DELAY_MAX)} break
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbf_slice"} continue
    set slice [$inst getName]
    set pin_box [[$inst findITerm clk_bm] getBBox]
    set location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $::env(SLICE_CLOCK_DELAY_CELL) -load_pins [get_pins $slice/clk_bm] -location $location \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
    [$block findNet [get_full_name [get_nets -of_objects [get_pins $slice/clk_bm]]]] setSigType CLOCK
  }
  estimate_parasitics -placement
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

