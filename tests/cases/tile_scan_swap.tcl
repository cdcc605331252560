# ============================================================================
# tile_scan_swap.tcl : bad case, a flop without scan added to the tile
# ============================================================================

odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop_case
