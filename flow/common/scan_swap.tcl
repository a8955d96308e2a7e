# Scan flops in place of plain ones, with SCE on scan_en

# SCD stays open until the chains are stitched after global placement

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    # The twin has two more pins, so it is a new instance under the old name
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en
    incr swapped
  } elseif {[[$inst getMaster] getType] ne "BLOCK" && [[$inst getMaster] isSequential]
             && ![string match sg13g2_*lgcp* $master_name]} {
    lappend unswapped "[$inst getName] ($master_name)"
  }
}

# Clock gates that synthesis inferred come with SCE tied low. scan_en opens
# them, so that shift reaches the flops behind them, and with shift off they
# gate as the RTL's enables do, in the test mode too.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set opened 0
set freed 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_en
    incr opened
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      set tie [$iterm getInst]
      $enable disconnect
      $enable connect $scan_en
      incr opened

      # A tie left with no load goes, with its net
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr freed
      }
      break
    }
  }
}
if {$opened > 0} {
  utl::info FLW 923 "$opened inferred clock gates opened by scan_en, $freed ties freed and removed"
}

if {[llength $unswapped] > 0} {
  utl::error FLW 921 "flops without a scan twin: [join $unswapped {, }]"
}
utl::info FLW 922 "$swapped flops swapped for scan flops"
