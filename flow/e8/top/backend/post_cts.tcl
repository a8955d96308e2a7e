# Slice clock delay, then the timing repair of the six-element top

# The tree builder lands E8's boundary registers some 0.1 ns after the
# slice registers on their paths, at both corners, and the leaf trims after
# routing mostly move leaves later. So each slice clock pin gets the cells
# of SLICE_CLOCK_DELAY in series behind its stop gate, which moves the whole
# slice later, and the trims then centre the pairs round it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dbf_slice"} continue
  set slice [$inst getName]
  set pin_box [[$inst findITerm clk_bm] getBBox]
  set x [expr {[$pin_box xMin] / double($dbu)}]
  set y [expr {[$pin_box yMin] / double($dbu)}]
  foreach cell $::env(SLICE_CLOCK_DELAY) {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $slice/clk_bm] -location [list $x $y] \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay]
    [$block findNet [get_full_name [get_nets -of_objects [get_pins $slice/clk_bm]]]] setSigType CLOCK
    utl::info FLW 978 "[get_full_name $buffer] ($cell) in front of $slice/clk_bm"
  }
}

source $::env(DESIGN_DIR)/backend/post_cts.tcl
