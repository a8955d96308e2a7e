# Wire estimates scaled to each corner as sign-off scales the extraction

# The platform's layer and wire values are nominal. Sign-off reads the slow
# corner with 1.12 times the capacitance and the fast corner with 0.88, and
# a clock tree that runs the length of the spine reads some 0.05 ns apart
# between the two, so estimates that judge the clock balance take the same
# scale.
source [file join [file dirname [file dirname [file dirname [info script]]]] common backend corner_parasitics.tcl]

# Sets the platform's values again with the capacitance scaled; with more
# than one corner defined, each corner gets its own
proc set_corner_rc {corners} {
  set source [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
  set lines [split [read $source] "\n"]
  close $source
  foreach corner $corners {
    set scale [dict get $::corner_capacitance $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      if {[regexp {^(.*-capacitance\s+)(\S+)(.*)$} $arguments -> head value tail]} {
        set arguments "$head[expr {$value * $scale}]$tail"
      }
      $command {*}$option {*}$arguments
    }
  }
}

# set_cut_resistance, which puts the technology LEF's via resistance into the
# database for the estimates too, is in corner_parasitics.tcl.
