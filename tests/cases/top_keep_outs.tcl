# ============================================================================
# top_keep_outs.tcl : bad case, a channel-estimate SRAM moved onto spine rows
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y - [ord::microns_to_dbu 10.0]}]
    break
  }
}
