# ============================================================================
# top_utilization.tcl : bad case, 10,000 large cells added to the top
# ============================================================================

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for {set index 0} {$index < 10000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master spare_case_$index
}
