# ============================================================================
# tile_scan_enable.tcl : bad case, one SE pin moved to the flop's D net
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect [[$inst findITerm D] getNet]
    break
  }
}
