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

# Via resistances of the technology LEF. The platform's RC script sets the
# vias ten times lower, and sign-off extracts with the LEF's values, which
# puts some 0.1 ns more on the top's clock leaves at the slow corner.
proc set_cut_resistance {lef} {
  set source [open $lef]
  set lines [split [read $source] "\n"]
  close $source
  set tech [ord::get_db_tech]
  set layer ""
  set cut 0
  set count 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found eq "NULL"} {
        error "$lef: cut layer $layer is not in the database"
      }
      $found setResistance $ohms
      incr count
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  if {!$count} {
    error "$lef gives no cut layer a resistance"
  }
}
