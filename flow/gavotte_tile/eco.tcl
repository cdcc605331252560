# ============================================================================
# eco.tcl : tile, scan flop swap after the floorplan
# ============================================================================

source [file dirname [info script]]/../scan_swap.tcl
