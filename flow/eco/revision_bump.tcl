# Revision bump on a finished top: each bit that changes moves its mux's
# data pin to the other tie, and the tie wiring is drawn again for the new
# value. Only Metal2 changes; nothing is placed or routed.

source [file join [file dirname [info script]] revision_wiring.tcl]

read_db $::env(STAGE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set from [expr {[scan $::env(REVISION_FROM) %x] & 0xff}]
set to [expr {[scan $::env(REVISION_TO) %x] & 0xff}]

proc must_find {kind name} {
  set found [$::block find$kind $name]
  if {$found eq "NULL"} {
    error "no [string tolower $kind] $name"
  }
  return $found
}

set low [must_find Inst u_regs.u_revision.u_low]
set high [must_find Inst u_regs.u_revision.u_high]
set muxes {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend muxes [must_find Inst "u_regs.u_revision.g_bit\\\[$bit\\\].u_mux"]
}
set high_net [must_find Net u_regs.u_revision.high]
set low_net [must_find Net u_regs.u_revision.low]

# The column's rows, from the cells' places
set rows {}
foreach inst [list $low {*}$muxes $high] {
  lassign [$inst getLocation] x y
  set match {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      set match $row
      break
    }
  }
  if {$match eq ""} {
    error "[$inst getName] is in no row"
  }
  lappend rows $match
}
set column [dict create x [lindex [$low getLocation] 0] rows $rows]

check_revision_wiring $muxes $high_net $low_net $from
set changed 0
foreach mux $muxes bit {0 1 2 3 4 5 6 7} {
  if {(($from ^ $to) >> $bit) & 1} {
    set pin [$mux findITerm A1]
    $pin disconnect
    $pin connect [expr {($to >> $bit) & 1 ? $high_net : $low_net}]
    incr changed
  }
}
draw_revision_wiring $column $high_net $low_net $to
check_revision_wiring $muxes $high_net $low_net $to
puts "bump: revision [format %02X $from] to [format %02X $to], $changed bits moved"

write_db $::env(OUT_DB)
