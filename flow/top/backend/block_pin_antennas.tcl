# Antenna check of a routed top that counts each slice pin's own cumulative
# ratio (ANTENNAMAXAREACAR of the slice's abstract), as sign-off does
#
# The router's own check gives a slice pin's inner metal less weight, and
# passed 16 nets into slice inputs that sign-off fails at ratios up to 244.
# This script runs in OpenROAD, on the DEF of the routed database with the
# same LEFs as sign-off. It writes one line for each violating pin,
# "instance pin net", and the ECO puts a diode beside each of them.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
set report $::env(OUT_FILE).rpt
set count [check_antennas -report_file $report]

set pins [open $::env(OUT_FILE) w]
set source [open $report]
set net ""
set pin ""
set listed {}
while {[gets $source line] >= 0} {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match "*VIOLATED*" $line] && $pin ne "" && ![dict exists $listed $pin]} {
    dict set listed $pin 1
    set name [string map {\\ {}} $pin]
    set split [string last / $name]
    puts $pins "[string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end] [string map {\\ {}} $net]"
  }
}
close $source
close $pins
puts "block pin antennas: $count violating nets, [dict size $listed] pins listed"
if {$count > 0 && [dict size $listed] == 0} {
  error "check_antennas found $count violations, but the report names no violating pin"
}
