# Instances of a saved stage, one a line, with their pins when CONNECTIONS is 1

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set connections [expr {[info exists ::env(CONNECTIONS)] && $::env(CONNECTIONS)}]
set out [open $::env(OUT_FILE) w]

# Instances
foreach inst [$block getInsts] {
  set line [list inst [$inst getName] [[$inst getMaster] getName] [$inst getSourceType]]
  if {$connections} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      lappend line "[[$iterm getMTerm] getName]:[$iterm getIoType]:[$net getName]"
    }
  }
  puts $out [join $line " "]
}

# Ports
if {$connections} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
    }
  }
}
close $out
