# Scan chains by location, now that the flops have places

source $::env(COMMON_DIR)/scan_stitch.tcl
