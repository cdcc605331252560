# ============================================================================
# tile_routing_layers.tcl : bad case, a tile pin on M7
# ============================================================================

place_pin -pin_name tile_index[0] -layer M7 -location {5.0 0} -force_to_die_boundary
