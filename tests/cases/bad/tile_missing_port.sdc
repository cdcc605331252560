# ============================================================================
# tile_missing_port.sdc : tile constraints written for the two-lane tile
# ============================================================================

create_clock -name core_clk -period 941.1760 [get_ports {core_clk}]
set_input_delay 611.7640 -clock [get_clocks {core_clk}] -max [get_ports {bcast_op_valid[0]}]
set_input_delay 611.7640 -clock [get_clocks {core_clk}] -max [get_ports {bcast_op_valid[1]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {bcast_op_valid[0]}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min [get_ports {bcast_op_valid[1]}]
