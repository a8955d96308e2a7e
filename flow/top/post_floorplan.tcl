# Pins, then scan flops in place of plain ones

source $::env(DESIGN_DIR)/pins.tcl
source $::env(COMMON_DIR)/scan_swap.tcl
