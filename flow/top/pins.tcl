# Top pins: elements, sample clock and scan on the west edge and the link on
# the east edge, level with the logic band, and APB at the mouth of the north
# channel

source $::env(FLOORPLAN_GEN)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
lassign $band_box band_x0 band_y0 band_x1 band_y1
set band_middle [expr {($band_y0 + $band_y1) / 2}]

# Port names of each pattern, bus bits in index order
proc ports_of {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        regexp {\[(\d+)\]$} $name -> index
        lappend group [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    if {[llength $group] == 0} {
      utl::error FLW 951 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# A row of pins centred on a point of an edge, layers taken in turn
proc pin_row {names edge centre step layers die_width die_height} {
  set count [llength $names]
  set start [expr {$centre - ($count - 1) * $step / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 $along] }
      east { set location [list $die_width $along] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $count
}

# West, top to bottom: elements 0 to 2 by the north SRAM row, the clock and
# controls in the middle, elements 3 to 5 by the south row. Rows are
# placed upwards, so each list runs bottom to top.
set elements [ports_of $block {elm_data*}]
set half [expr {[llength $elements] / 2}]
set controls [ports_of $block {elm_valid elm_sync clk_smp rst_smp_n scan_mode scan_en scan_rst_n scan_in* scan_out*}]
set west [concat [lreverse [lrange $elements $half end]] [lreverse $controls] [lreverse [lrange $elements 0 [expr {$half - 1}]]]]
set placed [pin_row $west west $band_middle $side_pin_step Metal3 $die_width $die_height]

# East: beam words, tag, valid, then the link clock and reset
set east [ports_of $block {lnk_data* lnk_tag* lnk_valid clk_lnk rst_lnk_n}]
incr placed [pin_row $east east $east_pin_y $side_pin_step Metal3 $die_width $die_height]

# North: the APB bus either side of its clock and reset
set north [ports_of $block {apb_paddr* apb_pwdata* apb_psel apb_penable apb_pwrite clk_apb rst_apb_n apb_pready apb_pslverr apb_prdata*}]
incr placed [pin_row $north north $centre_x $top_pin_step {Metal2 Metal4} $die_width $die_height]

set total 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    incr total
  }
}
if {$placed != $total} {
  utl::error FLW 952 "placed $placed of $total top pins"
}
utl::info FLW 953 "placed $placed top pins"
