# Hand-off SDC read back in a session of its own, with the kit's libraries
# at one corner and the level's netlist, and nothing else

foreach lib $::env(LIB_FILES_$::env(CORNER)) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP_MODULE)

# An integrator has none of our Tcl and no sign-off helper, so an SDC that
# sources a file fails here even where the file exists on this machine
proc source {args} {
  error "the SDC sources [join $args]"
}

puts "sdc: reading $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "sdc: read"
