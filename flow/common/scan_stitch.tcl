# Scan chains by location, after the first global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster sg13g2_buf_2]
set port_offset [expr {[info exists ::env(SCAN_PORT_OFFSET)] ? $::env(SCAN_PORT_OFFSET) : 0}]

# A chain must not end on the first stage of a synchronizer (the register
# named meta in the synchronizer wrappers), because the crossing check
# would then see the scan output as a second reader of a metastable node
set first_stage_pattern {(^|\.)meta\$}

# Band height for the serpentine order, about five rows
set band [expr {round(18.9 * $dbu)}]

proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc ::scan_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [::scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

proc ::scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock port, in serpentine order over bands of rows
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
    continue
  }
  set clock [::scan_clock_port [[$inst findITerm CLK] getNet]]
  lassign [::scan_center $inst] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend flops $clock [list $row $key $inst]
}

# Chains per clock port, as pairs of port and count ("clk_bm 2"); chain k
# takes scan_in[k] and scan_out[k], counting from SCAN_PORT_OFFSET
set chain_index $port_offset
set all_ordered {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 931 "no scan flop is clocked from $clock"
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {lindex $entry 2}]
  dict unset flops $clock
  lappend all_ordered {*}$ordered
  set total [llength $ordered]

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Keep a synchronizer's first stage off the chain end: the last flop
    # that is none goes to the end
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [regexp $first_stage_pattern [[lindex $members $end] getName]]} {
      incr end -1
    }
    set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

    # Scan input, past a port buffer if there is one
    set in_port [$block findBTerm "scan_in\[$chain_index\]"]
    set out_port [$block findBTerm "scan_out\[$chain_index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      utl::error FLW 932 "scan_in or scan_out\[$chain_index\] is missing"
    }
    set source [$in_port getNet]
    set port_buffer ""
    foreach load [$source getITerms] {
      if {[string match sg13g2_buf_* [[$load getInst] getMaster] getName]]} {
        set port_buffer [$load getInst]
        set source [[$port_buffer findITerm X] getNet]
      }
    }

    # Port buffering ran before the chains existed, so an unused scan input
    # has no buffer yet, and the port would drive a flop far away directly
    if {$port_buffer eq ""} {
      set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain_index"]
      set buffered [odb::dbNet_create $block "scan_in_buffer_${chain_index}_net"]
      [$port_buffer findITerm A] connect $source
      [$port_buffer findITerm X] connect $buffered
      set port_box [[lindex [$in_port getBPins] 0] getBBox]
      $port_buffer setLocation [$port_box xMin] [$port_box yMin]
      $port_buffer setPlacementStatus PLACED
      set source $buffered
    }

    # Flop to flop
    foreach inst $members {
      [$inst findITerm SCD] connect $source
      set source [::scan_net_of [$inst findITerm Q] "[$inst getName]__q"]
    }

    # Scan output: the port's driver, a port buffer or the RTL's tie cell,
    # now reads the last flop
    set out_net [$out_port getNet]
    set driver [::scan_driver $out_net]
    set driver_inst [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$driver_inst ne "" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      set input [$driver_inst findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source
      set tie [::scan_driver $old]
      if {$tie ne "" && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $old
      }
    } else {
      if {$driver_inst ne ""} {
        odb::dbInst_destroy $driver_inst
      }
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain_index"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $out_net
      lassign [::scan_center [lindex $members end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }

    utl::info FLW 933 "chain $chain_index: $clock, [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain_index
  }
}
if {[dict size $flops] > 0} {
  utl::error FLW 934 "scan flops on clocks without a chain: [dict keys $flops]"
}

# scan_en as a buffer tree of fanout 8, grouped along the chain order
set loads [lmap inst $all_ordered {$inst findITerm SCE}]
set root [[$block findBTerm scan_en] getNet]
set level 0
while {[llength $loads] > 8} {
  set next {}
  for {set start 0} {$start < [llength $loads]} {incr start 8} {
    set group [lrange $loads $start [expr {$start + 7}]]
    set name "scan_en_tree_${level}_[expr {$start / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set x 0
    set y 0
    foreach load $group {
      $load disconnect
      $load connect $net
      lassign [::scan_center [$load getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend next [$buffer findITerm A]
  }
  set loads $next
  incr level
}

# Root buffer beside the port, so the port itself drives one short net
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_en_tree_root]
set net [odb::dbNet_create $block scan_en_tree_root_net]
foreach load $loads {
  $load disconnect
  $load connect $net
}
[$buffer findITerm X] connect $net
[$buffer findITerm A] connect $root
$buffer setLocation [$port_box xMin] [$port_box yMin]
$buffer setPlacementStatus PLACED
utl::info FLW 935 "scan_en tree of [expr {$level + 1}] levels"

global_connect
