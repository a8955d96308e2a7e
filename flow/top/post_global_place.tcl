# Scan chains by location, now that the flops have places

source $::env(COMMON_DIR)/scan_stitch.tcl

# Each scan input keeps its port buffer. Repair folds a buffer that drives a
# single flop into the port, and sign-off wants a buffer at every port that
# switches.
foreach port [get_ports scan_in*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set_dont_touch $cell
    }
  }
}
