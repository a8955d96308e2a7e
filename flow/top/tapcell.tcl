# Rows cut round every macro by its keep-out. SRAM heights are off the row
# grid, so rows cut at the outline alone would lay a rail on an SRAM's
# Metal1 obstruction.

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

source $::env(DESIGN_DIR)/stop_gates.tcl
