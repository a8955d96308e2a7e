# Identification register on the routed top: new cells in free sites beside
# the APB registers, the revision's tie nets drawn as fixed wiring, and the
# touched nets routed again

source [file join [file dirname [info script]] .. common backend corner_parasitics.tcl]
source [file join [file dirname [info script]] revision_wiring.tcl]

set eco_dir $::env(ECO_DIR)
set corners {slow fast}

# Libraries and layout
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_ROUTING_TCL)

# Both modes are timed at both corners, before and after the change. The
# corners of define_corners are the functional mode's scenes, and the shift
# mode gets a scene of its own at each corner. Each SDC is read after the
# wires, because its port budgets count from the mean arrival of the tree.
set modes {func shift}
set mode_sdc [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set spefs [write_corner_spefs [file join $eco_dir spef_before] $corners]
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdc func]
set_propagated_clock [all_clocks]
set_mode shift
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty $::env(LIB_FILES_$corner)
  read_spef -corner shift_$corner [dict get $spefs $corner]
}
read_sdc [dict get $mode_sdc shift]
set_propagated_clock [all_clocks]
set_mode func
file delete -force [file join $eco_dir spef_before]
puts [format "eco: clk_smp period %.4f ns in func mode" [get_property [get_clocks clk_smp] period]]

proc mode_scenes {mode} {
  return [lmap scene [get_scenes -modes $mode] {get_name $scene}]
}

# Worst setup and hold of each mode over its corners, printed and returned
# as a dict by mode and kind. A mode without a timed path fails, since its
# constraints did not apply.
proc mode_timing {label} {
  set result {}
  foreach mode $::modes {
    set line {}
    foreach {kind side} {setup max hold min} {
      set worst {}
      foreach scene [mode_scenes $mode] {
        set slack [sta::worst_slack -$side -scene $scene]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_scene $scene
        }
      }
      if {$worst eq "" || abs($worst) > 1e6} {
        error "$mode mode has no timed $kind path"
      }
      dict set result $mode $kind $worst
      lappend line [format "%s %+.3f ns (%s)" $kind $worst [string map {shift_ {}} $worst_scene]]
    }
    puts "eco: $mode $label: [join $line {, }]"
  }
  return $result
}
set before [mode_timing before]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# IDENT as a 32-bit hex word; bits 7:0 are the revision
set ident [scan $::env(IDENT_VALUE) %x]
set revision [expr {$ident & 0xff}]
puts "eco: IDENT [format %08X $ident], revision [format %02X $revision]"

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Start cells, fill aside, and an index of names without escapes
set start_cells {}
set by_name {}
set fill_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill_masters $master_name 1
    continue
  }
  dict set start_cells [$inst getName] [list $master_name [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  dict set by_name [plain [$inst getName]] $inst
}

# The one register whose name, without its synthesis suffix, is NAME
proc register {name} {
  set found {}
  dict for {full inst} $::by_name {
    if {[string first "$name\$" $full] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Read data registers and the nets into them
set read_flops {}
set read_next {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [register "u_regs.read_data\[$bit\]"]
  set net [pin_net $flop D]
  if {[llength [$net getITerms]] != 2} {
    error "[$net getName] into read_data\[$bit\] has other loads"
  }
  lappend read_flops $flop
  lappend read_next $net
}

# Select terms: smp_state is SMP_EXECUTE (3'd1) and cap_addr is a register
# (bits 15, 14 and 12 low) at 0x000C (bits 3 and 2 high)
foreach name {smp_state[0] smp_state[1] smp_state[2] cap_addr[2] cap_addr[3] cap_addr[12] cap_addr[14] cap_addr[15]} {
  dict set terms $name [pin_net [register "u_regs.$name"] Q]
}

# The refusal of 0x000C in the APB decode: the one NAND of paddr[3] and
# paddr[2], found through the input buffers
proc port_loads {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      } else {
        lappend loads $inst
      }
    }
  }
  return $loads
}
set refusal {}
foreach inst [port_loads {apb_paddr[2]}] {
  if {[lsearch -exact [port_loads {apb_paddr[3]}] $inst] >= 0} {
    lappend refusal $inst
  }
}
# Synthesis gives the refusal either as a NAND, whose loads then see a
# constant 1, or as the AND term of an AOI with the rest of the decode on
# its B1, whose A1 is then tied low
if {[llength $refusal] != 1} {
  error "the address decode has no single cell of paddr\[3\] and paddr\[2\]: $refusal"
}
set refusal_cell [lindex $refusal 0]
set refusal_master [[$refusal_cell getMaster] getName]
if {[string match "sg13g2_nand2_*" $refusal_master]} {
  set refusal_net [pin_net $refusal_cell Y]
  set refusal_loads {}
  foreach iterm [$refusal_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend refusal_loads $iterm
    }
  }
  puts "eco: address decode [plain [$refusal_cell getName]], [llength $refusal_loads] loads"
} elseif {[string match "sg13g2_a21oi_*" $refusal_master]} {
  set refusal_net [pin_net $refusal_cell A1]
  set refusal_loads [list [$refusal_cell findITerm A1]]
  if {[lsearch -exact [port_loads {apb_paddr[2]}] $refusal_cell] < 0 || [pin_net $refusal_cell A2] eq $refusal_net} {
    error "[plain [$refusal_cell getName]] does not take paddr\[3\] and paddr\[2\] on A1 and A2"
  }
  puts "eco: address decode [plain [$refusal_cell getName]] ($refusal_master), its A1 tied low"
} else {
  error "the address decode's refusal is a $refusal_master, neither a NAND nor an AOI: [plain [$refusal_cell getName]]"
}

# Incremental global routing starts from the routed state
global_route -start_incremental

# Fill comes out of the APB registers' area, with a margin for the new cells
set area_margin [um 25]
set xs {}
set ys {}
foreach flop $read_flops {
  lassign [$flop getLocation] x y
  lappend xs $x
  lappend ys $y
}
foreach name [dict keys $terms] {
  lassign [[register "u_regs.$name"] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $area_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $area_margin}] \
             [expr {[tcl::mathfunc::max {*}$xs] + $area_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $area_margin}]]

# Revision column: eight muxes between the two ties, next to the low byte's
# registers, where the fewest wires have to move (revision_wiring.tcl)
set low_flops [lrange $read_flops 0 7]
set search_margin [um 150]
set search_area [list [expr {[lindex $area 0] - $search_margin}] [expr {[lindex $area 1] - $search_margin}] \
                     [expr {[lindex $area 2] + $search_margin}] [expr {[lindex $area 3] + $search_margin}]]
set column [find_revision_column $block $low_flops $search_area]
set column_place [list [dict get $column x] [dict get $column y]]
puts "eco: revision column at [expr {[dict get $column x] / double($dbu)}] [expr {[dict get $column y] / double($dbu)}],\
  [llength [dict get $column moved_nets]] nets in the way"

set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMax] > [lindex $area 0] && [$box xMin] < [lindex $area 2] &&
       [$box yMax] > [lindex $area 1] && [$box yMin] < [lindex $area 3]) ||
      [boxes_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [dict get $column box]]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill cells removed"

# New cells and nets
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

proc new_cell {master_name name near} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    error "cell $name exists"
  }
  lassign $near x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set added {}
set registers_of_terms {}
foreach name [dict keys $terms] {
  lappend registers_of_terms [register "u_regs.$name"]
}
set near_terms [centre $registers_of_terms]

# ident_select = ~s2 & ~s1 & s0 & ~a15 & ~a14 & ~a12 & a3 & a2
set state_low [new_cell sg13g2_nor4_1 eco_ident_state_low $near_terms]
set select_n [new_cell sg13g2_nand4_1 eco_ident_select_n $near_terms]
set select [new_cell sg13g2_nor2_2 eco_ident_select $near_terms]
foreach {pin name} {A smp_state[2] B smp_state[1] C cap_addr[15] D cap_addr[14]} {
  [$state_low findITerm $pin] connect [dict get $terms $name]
}
set state_low_net [new_net ident_state_low]
[$state_low findITerm Y] connect $state_low_net
foreach {pin name} {A smp_state[0] B cap_addr[3] C cap_addr[2]} {
  [$select_n findITerm $pin] connect [dict get $terms $name]
}
[$select_n findITerm D] connect $state_low_net
set select_n_net [new_net ident_select_n]
[$select_n findITerm Y] connect $select_n_net
[$select findITerm A] connect $select_n_net
[$select findITerm B] connect [dict get $terms cap_addr\[12\]]
set select_net [new_net ident_select]
[$select findITerm Y] connect $select_net

# Each bit's cell takes the old input of its register on one pin and the
# select through one of four buffers, eight loads each. Bits 31:8 are fixed:
# an OR for a 1, a NOR with inverted input for a 0. The revision bits go
# through the column's muxes.
set bit_cells {}
for {set bit 8} {$bit < 32} {incr bit} {
  set flop [lindex $read_flops $bit]
  set old [lindex $read_next $bit]
  set near [$flop getLocation]
  if {($ident >> $bit) & 1} {
    set cell [new_cell sg13g2_or2_1 eco_ident_bit_$bit $near]
    [$cell findITerm B] connect $old
    set out X
  } else {
    set cell [new_cell sg13g2_nor2b_1 eco_ident_bit_$bit $near]
    [$cell findITerm B_N] connect $old
    set out Y
  }
  set into [new_net ident_read_$bit]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $into
  [$cell findITerm $out] connect $into
  lappend bit_cells [list [lindex [$flop getLocation] 0] $cell A]
}

set high_net [new_net u_regs.u_revision.high]
set low_net [new_net u_regs.u_revision.low]
set high [new_cell sg13g2_tiehi u_regs.u_revision.u_high $column_place]
set low [new_cell sg13g2_tielo u_regs.u_revision.u_low $column_place]
[$high findITerm L_HI] connect $high_net
[$low findITerm L_LO] connect $low_net
set muxes {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $read_flops $bit]
  set mux [new_cell sg13g2_mux2_1 "u_regs.u_revision.g_bit\\\[$bit\\\].u_mux" $column_place]
  [$mux findITerm A0] connect [lindex $read_next $bit]
  [$mux findITerm A1] connect [expr {($revision >> $bit) & 1 ? $high_net : $low_net}]
  set into [new_net ident_read_$bit]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $into
  [$mux findITerm X] connect $into
  lappend muxes $mux
}

# Select buffers: one for the column, and the fixed bits in three groups
# from west to east
set groups [list [lmap mux $muxes {list 0 $mux S}]]
set sorted [lsort -integer -index 0 $bit_cells]
for {set group 0} {$group < 3} {incr group} {
  lappend groups [lrange $sorted [expr {8 * $group}] [expr {8 * $group + 7}]]
}
set group_index 0
foreach group $groups {
  set loads [lmap entry $group {lindex $entry 1}]
  set buffer [new_cell sg13g2_buf_4 eco_ident_select_buf_$group_index [centre $loads]]
  [$buffer findITerm A] connect $select_net
  set net [new_net ident_select_$group_index]
  [$buffer findITerm X] connect $net
  foreach entry $group {
    [[lindex $entry 1] findITerm [lindex $entry 2]] connect $net
  }
  incr group_index
}

# The decode takes 0x000C: the NAND's loads see a constant 1, or the AOI's
# AND term a constant 0
if {[string match "sg13g2_nand2_*" $refusal_master]} {
  set decode_tie [new_cell sg13g2_tiehi eco_ident_decode_high [[[lindex $refusal_loads 0] getInst] getLocation]]
  set decode_tie_net [new_net ident_decode_high]
  [$decode_tie findITerm L_HI] connect $decode_tie_net
} else {
  set decode_tie [new_cell sg13g2_tielo eco_ident_decode_low [[[lindex $refusal_loads 0] getInst] getLocation]]
  set decode_tie_net [new_net ident_decode_low]
  [$decode_tie findITerm L_LO] connect $decode_tie_net
}
foreach iterm $refusal_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $decode_tie_net
}

# Placement: the column is placed as found and fixed, then only the other
# new cells move in legalization
place_revision_column $column $low $muxes $high
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
# The column's margins stay empty for the tie lines while the rest legalize
lassign [dict get $column box] x0 y0 x1 y1
set keep_out [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
detailed_placement
odb::dbBlockage_destroy $keep_out
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# Supplies of the new cells, and the tie wiring's place kept from the router
global_connect
set obstructions [reserve_revision_wiring $column $high_net $low_net]

# Every start cell in place
dict for {name entry} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "start cell $name is gone"
  }
  lassign $entry master_name location orient
  if {[[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    error "start cell $name changed"
  }
}

# Nets whose pins changed, and those whose wires crossed the column, lose
# their wires and are routed again
set rerouted {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict set rerouted [$refusal_net getName] $refusal_net
foreach net [dict get $column moved_nets] {
  dict set rerouted [$net getName] $net
}
foreach flop $read_flops {
  set net [pin_net $flop D]
  dict set rerouted [$net getName] $net
}
set unwired 0
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
global_route -end_incremental

set change_log [open [file join $eco_dir changes.txt] w]
foreach inst $added {
  puts $change_log "added [plain [$inst getName]] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $rerouted]] {
  puts $change_log "rerouted [plain $name]"
}
close $change_log
set cell_list [open [file join $eco_dir eco_cells.txt] w]
foreach inst $added {
  puts $cell_list [plain [$inst getName]]
}
close $cell_list
puts "eco: [llength $added] cells added, 0 removed, 0 moved; [dict size $rerouted] nets rerouted, $unwired of them unwired"

# Routing, antennas, fill
set drc_report [file join $eco_dir drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $drc_report -verbose 1
}
release_revision_wiring $obstructions $high_net $low_net
draw_revision_wiring $column $high_net $low_net $revision
filler_placement [dict keys $fill_masters]
global_connect
check_placement -verbose
check_revision_wiring $muxes $high_net $low_net $revision

set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
set antennas [check_antennas]
puts "eco: router violations $violations, antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
  error "the ECO left $violations router violations and $antennas antenna violations"
}

# Timing with the new wires, both modes at both corners
set spefs [write_corner_spefs [file join $eco_dir spef] $corners]
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
  read_spef -corner shift_$corner [dict get $spefs $corner]
}
set after [mode_timing after]
puts "eco: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
  fanout [sta::max_fanout_violation_count]"
report_checks -to [get_pins u_regs.read_data*/D] -path_delay max -scenes [mode_scenes func] -group_path_count 32 \
  -endpoint_path_count 1 -fields {input_pin} -digits 3 > [file join $eco_dir read_data_setup.rpt]
report_checks -to [get_pins u_regs.read_data*/D] -path_delay min -scenes [mode_scenes func] -group_path_count 32 \
  -endpoint_path_count 1 -fields {input_pin} -digits 3 > [file join $eco_dir read_data_hold.rpt]
foreach mode $modes {
  report_checks -path_delay max -scenes [mode_scenes $mode] -group_path_count 5 -digits 3 > [file join $eco_dir ${mode}_setup.rpt]
  report_checks -path_delay min -scenes [mode_scenes $mode] -group_path_count 5 -digits 3 > [file join $eco_dir ${mode}_hold.rpt]
}

# The stage repairs no timing, since a repair would resize or move start
# cells. A negative slack stops it, and the message says whether the start
# already had it.
set failures {}
foreach mode $modes {
  foreach kind {setup hold} {
    set slack [dict get $after $mode $kind]
    if {$slack < 0} {
      lappend failures [format "%s %s %+.3f ns (start %+.3f ns)" $mode $kind $slack [dict get $before $mode $kind]]
    }
  }
}
if {[llength $failures]} {
  error "the ECO left [join $failures {, }]"
}

write_db $::env(OUT_DB)
