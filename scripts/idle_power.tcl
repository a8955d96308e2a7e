# Power of the whole block, top and four slices, for one activity file

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier tutsan_dbf

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics, the slice's own file in each slot
read_spef $::env(TOP_SPEF)
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $slice $::env(SLICE_SPEF)
}

read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
puts "activity sources"
report_activity_annotation -report_unannotated

puts "power by group"
report_power -digits 4

# SRAMs one by one, which the Macro group adds up
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts "macros [llength $macros]"
report_power -instances $macros -digits 4
