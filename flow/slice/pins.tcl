# Slice pins on the bottom edge, clk_bm nearest the die centre

source $::env(FLOORPLAN_GEN)/geometry.tcl

# Groups from the corner leftwards
set pin_groups {clk_bm rst_bm_n scan_* bm_* cfg_* gen_* frm_* smp_valid* smp_data*}
set pin_layers {Metal2 Metal4}
set pin_size {0.26 1.0}

# Bus bits in index order, so the bus reads left to right
proc bit_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name -1]
}

set block [ord::get_db_block]
set x $pin_right_end
set count 0
foreach group $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $group $name] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [concat [bit_order $name] $name]
    }
  }
  if {[llength $names] == 0} {
    utl::error FLW 901 "no slice pin matches $group"
  }
  set names [lsort -index 0 [lsort -integer -decreasing -index 1 $names]]
  foreach entry $names {
    set layer [lindex $pin_layers [expr {$count % 2}]]
    place_pin -pin_name [lindex $entry 2] -layer $layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
      -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x - $pin_step}]
    incr count
  }
  set x [expr {$x - $pin_group_gap}]
}

set total [llength [$block getBTerms]]
utl::info FLW 902 "placed $count of $total slice pins, from x [format %.2f [expr {$x + $pin_group_gap + $pin_step}]] to $pin_right_end"
