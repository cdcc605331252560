# ============================================================================
# tile_utilization.tcl : bad case, 300 large cells added to the tile
# ============================================================================

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 300} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master spare_case_$index
}
