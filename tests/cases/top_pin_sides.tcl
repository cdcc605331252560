# ============================================================================
# top_pin_sides.tcl : bad case, a data port in a blocked end column
# ============================================================================

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {s_axis_h_tdata[0]} -layer M6 -force_to_die_boundary \
  -location [list 0 [expr {[ord::dbu_to_microns [$die dy]] - 2.016}]]
