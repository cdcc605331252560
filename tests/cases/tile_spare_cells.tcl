# ============================================================================
# tile_spare_cells.tcl : bad case, one spare gate input left open
# ============================================================================
# stage: placed

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_NAND2x1_* [$inst getName]]} {
    set input [$inst findITerm A]
    $inst setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $input disconnect
    break
  }
}
