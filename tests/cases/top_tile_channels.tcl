# ============================================================================
# top_tile_channels.tcl : bad case, the east end tile of the lower row moved 12 um east
# ============================================================================

set east ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gavotte_tile" && [$inst getOrient] eq "MX"} {
    if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} { set east $inst }
  }
}
$east setPlacementStatus PLACED
lassign [$east getLocation] x y
$east setLocation [expr {$x + [ord::microns_to_dbu 12.0]}] $y
