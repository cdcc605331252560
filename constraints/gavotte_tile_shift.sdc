# ============================================================================
# gavotte_tile_shift.sdc : tile, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]

# ---------------------------------------------------------------- mode
# Scan shift is held on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gavotte_tile_common.sdc]

# ---------------------------------------------------------------- port budgets
# Every port has 30% of the shift period outside the tile, each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0    [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
