# Top supply grid: TopMetal1 and TopMetal2 over the spine, Metal5 straps over
# the spine SRAMs, and the slices joined from TopMetal2

# Connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 carries the supply pins. Its stripes cross the whole
# die, so they also pass over every slice's TopMetal1 stripes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 30.0

# One more TopMetal1 pair down the middle of the slice channels. The slices
# block TopMetal1, so without it the stripes over the north slices and the
# rows of the APB strip have no way to the spine's grid, which fails the
# grid's connectivity check.
source $::env(FLOORPLAN_GEN)/geometry.tcl
set core [[ord::get_db_block] getCoreArea]
set channel_offset [expr {$centre_x - 3.3 - [$core xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 1500 -offset $channel_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Spine SRAMs: VDD! sits low and VDDARRAY! high on upright Metal4, so
# straps every 20 um put at least two of each net across every pin
define_pdn_grid -name spine_srams -macro \
  -cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid spine_srams -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid spine_srams -layers {Metal4 Metal5}
add_pdn_connect -grid spine_srams -layers {Metal5 TopMetal1}

# Slices: their TopMetal1 stripes are their supply pins, reached by vias
# from the core grid's TopMetal2 stripes
define_pdn_grid -name slices -macro -cells dbf_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
