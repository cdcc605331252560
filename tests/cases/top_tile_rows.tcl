# ============================================================================
# top_tile_rows.tcl : bad case, one lower-row tile not mirrored
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gavotte_tile" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
