# Netlist of a saved stage, without the listed output ports

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
foreach pattern $::env(REMOVED_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}
write_verilog $::env(OUT_NETLIST)
