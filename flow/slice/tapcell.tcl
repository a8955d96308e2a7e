# Rows cut back to the SRAM halos

# IHP needs no taps. Cutting the rows at the halo leaves no rail beside an
# SRAM without a strap above it.

set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
