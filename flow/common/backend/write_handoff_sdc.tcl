# Constraints of one mode as read on a final database, written as plain SDC

source [file join [file dirname [info script]] corner_parasitics.tcl]

# Libraries and layout at every corner
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extracted wires, so that each port budget names the register nearest the
# mean clock arrival at all corners together
set spefs [write_corner_spefs $::env(SPEF_DIR) $corners]
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp -digits 6 $::env(OUT_SDC)

# Driving cells are written with the first corner's library. We drop the
# library name so that the SDC reads at any corner, where the cell is found
# in whichever kit library is loaded.
set file [open $::env(OUT_SDC)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(OUT_SDC) w]
puts -nonewline $file $text
close $file
