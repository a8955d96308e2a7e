# Extracted parasitics for each timing corner

# There is one set of extraction rules. Sign-off reads the slow corner with
# their capacitance 12% up and the fast corner 12% down, so the flow's reports,
# ECO and views scale it the same way and see the slack that sign-off sees.
set ::corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Extracts the routed layout once and writes one SPEF for each corner into
# the folder; returns the files by corner
proc write_corner_spefs {folder corners} {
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
