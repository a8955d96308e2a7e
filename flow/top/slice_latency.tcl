# Internal clock latency of the slice against the slew at its clock pin, from
# the rise tables of min_ and max_clock_tree_path in its timing view

proc ::read_slice_latency {path} {
  set view [open $path]
  set text [read $view]
  close $view
  set table_pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}
  set index_pattern {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $table_pattern] $text -> template values]} {
      utl::error FLW 981 "$path has no ${kind}_clock_tree_path table"
    }
    if {![regexp [string map [list TEMPLATE $template] $index_pattern] $text -> index]} {
      utl::error FLW 982 "$path has no template $template"
    }
    set ::slice_latency($kind) [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
}

# Linear in the slew, and along the last segment beyond the table
proc ::slice_latency {kind slew} {
  lassign $::slice_latency($kind) index values
  set last [expr {[llength $index] - 1}]
  for {set i 1} {$i < $last && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
