# Placed-database checks that stop the flow: constraints that match nothing,
# unconstrained endpoints, illegal placement and unconnected supplies

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set failures {}

# Constraints
with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_log "\n"] {
  if {[string match -nocase "*not found*" $line] || [string match "*ERROR*" $line]} {
    lappend failures "sdc: $line"
  }
}

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constraints: $line"
  }
}

# Placement and macros
with_output_to_variable placement_log {
  catch {check_placement -verbose} placement_error
}
foreach line [split $placement_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "placement: $line"
  }
}
if {[info exists placement_error] && $placement_error ne ""} {
  lappend failures "placement: $placement_error"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro: [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: [$inst getName] lies outside the core"
  }
}

# Supplies
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} grid_error]} {
    lappend failures "supply: $name: $grid_error"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "placed checks: [llength $failures] failures"
if {[llength $failures] > 0} {
  exit 1
}
