# Extracted parasitics for each timing corner
#
# Every extraction in the flow (the ECO stage, the stage reports, the timing
# views of both levels, the top's clock and boundary scripts and the hand-off
# SPEF) goes through write_corner_spefs below, so that all of them read the
# same technology data as sign-off does. Where each figure comes from:
#
#   wire resistance and capacitance  the kit's extraction rules (RCX_RULES, set
#                                    once in the Makefile); their RESOVER and
#                                    capacitance tables, by layer, width and
#                                    spacing
#   via and contact resistance       the technology LEF (TECH_LEF): RESISTANCE
#                                    of each CUT layer, in ohms a cut (Cont 22,
#                                    Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2)
#   corner spread                    capacitance 1.12 times the rules' at the
#                                    slow corner and 0.88 times at the fast one
#                                    (corner_capacitance), as sign-off reads them
#
# The platform's RC script, which the layout flow sources for its wire
# estimates, sets the via resistance in the database to 2 ohms (ten times
# lower), and the extractor takes a via's resistance from the database. So
# write_corner_spefs puts the technology LEF's figures back first. A routing
# layer's resistance in the database does not change the extracted values,
# which come from the rules' tables.

set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Sets each cut layer's resistance in the database to the technology LEF's;
# returns the number of layers set. A LEF without any is an error.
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
  return $count
}

# Extracts the routed layout once, with the technology LEF's via
# resistance, and writes one SPEF for each corner into the folder; returns
# the files by corner
proc write_corner_spefs {folder corners} {
  foreach name {RCX_RULES TECH_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "extraction needs $name, a readable file"
    }
  }
  set cuts [set_cut_resistance $::env(TECH_LEF)]
  utl::info FLW 980 "extraction: $cuts cut layers at the resistance of [file tail $::env(TECH_LEF)], rules [file tail $::env(RCX_RULES)]"

  file mkdir $folder
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal [file join $folder nominal.spef]
  write_spef $nominal

  set source [open $nominal]
  set text [read $source]
  close $source

  set files {}
  foreach corner $corners {
    if {![dict exists $::corner_capacitance $corner]} {
      error "no capacitance scale for corner $corner"
    }
    set scaled $text
    set scale [dict get $::corner_capacitance $corner]
    if {[regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled] != 1} {
      error "$nominal: no capacitance unit line of 1 PF"
    }
    set file [file join $folder $corner.spef]
    set sink [open $file w]
    puts -nonewline $sink $scaled
    close $sink
    dict set files $corner $file
  }
  file delete $nominal
  return $files
}
