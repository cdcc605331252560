# ============================================================================
# tile_pin_sides.tcl : bad case, the clock pin moved to the north edge
# ============================================================================

set die [[ord::get_db_block] getDieArea]
place_pin -pin_name core_clk -layer M5 -force_to_die_boundary \
  -location [list [expr {[ord::dbu_to_microns [$die dx]] / 2}] [ord::dbu_to_microns [$die dy]]]
