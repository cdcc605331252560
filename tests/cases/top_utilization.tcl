# ============================================================================
# top_utilization.tcl : bad case, upper tile row 4.8 um up, spine too tall
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gavotte_tile" && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + [ord::microns_to_dbu 4.8]}]
  }
}
