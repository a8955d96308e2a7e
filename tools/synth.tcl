# Synthesis script for gatesyn, driven by environment variables from tools.mk

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first for the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
flow_source $::env(SYNTH_WIRE_RC)

# Cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair by name with the RTL, so the rtl check and the
# equivalence check see every register of the text with its polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates need a test enable so that scan shift reaches every
# flop behind them: synthesis ties SCE low, and the scan swap moves it to
# scan_mode
# SYNTH_CLOCK_GATE_EXCEPT names registers that keep their multiplexer and
# an ungated clock (patterns, as u.q in the flat netlist).
if {[info exists ::env(SYNTH_CLOCK_GATE_CELL)] && $::env(SYNTH_CLOCK_GATE_CELL) ne ""} {
  unset_dont_use $::env(SYNTH_CLOCK_GATE_CELL)
  set gating_args [list -cells $::env(SYNTH_CLOCK_GATE_CELL) -min_bits 4 -max_bits 16]
  if {[info exists ::env(SYNTH_CLOCK_GATE_EXCEPT)] && $::env(SYNTH_CLOCK_GATE_EXCEPT) ne ""} {
    lappend gating_args -except $::env(SYNTH_CLOCK_GATE_EXCEPT)
  }
  set_clock_gating {*}$gating_args
}

# Units kept apart, for counting cells by unit only. Such a netlist never
# goes to the layout.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_UNITS)
}

# Sources in list order, package first
set sources {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top -ignore_assertions {*}$sources

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay anyway; one whose enable is constant stays
# only if it is named here
if {[info exists ::env(SYNTH_DONT_TOUCH)] && $::env(SYNTH_DONT_TOUCH) ne ""} {
  set_dont_touch [get_cells -hierarchical $::env(SYNTH_DONT_TOUCH)]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages -removed $out/removed.txt

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
