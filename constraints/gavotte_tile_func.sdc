# ============================================================================
# gavotte_tile_func.sdc : tile, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 941.176 -waveform {0 470.588} [get_ports core_clk]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gavotte_tile_common.sdc]

# ---------------------------------------------------------------- port budgets
# Every tile input goes straight into a register and every output comes from one.
# The spine and the neighbouring tiles take 65% of the period (611.764 ps) each
# way, which leaves 35% inside the tile.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# The straps tile_index and link_reverse are tied at the top and do not change
# during operation. They keep the budget of the other inputs rather than a false
# path, because their register stage costs nothing and a false path would leave a
# wrong connection at the top untimed.
set_input_delay  {*}$core -max 611.764 $inputs
set_input_delay  {*}$core -min 0       $inputs
set_output_delay {*}$core -max 611.764 $outputs
set_output_delay {*}$core -min 0       $outputs
