# ============================================================================
# tile_slvt_share.tcl : bad case, every RVT cell turned into SLVT
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _SL twin] && ![string match TAPCELL* $name]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
  }
}
