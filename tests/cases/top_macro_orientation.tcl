# ============================================================================
# top_macro_orientation.tcl : bad case, one SRAM turned to R90
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
