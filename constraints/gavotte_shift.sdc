# ============================================================================
# gavotte_shift.sdc : top level, scan shift mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# Both clock ports run the shift clock at 100 MHz, rising edges aligned at the
# pins within the pin-to-pin skew budget set in gavotte_common.sdc.
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axil_clk -period 10000 -waveform {0 5000} [get_ports axil_clk]

# ---------------------------------------------------------------- mode
# Scan shift is held on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] gavotte_common.sdc]

# ---------------------------------------------------------------- port budgets
# Every port has 30% of the shift period outside the block, each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

set axil_inputs  [get_ports s_axil_* -filter "direction == input"]
set axil_outputs [get_ports s_axil_* -filter "direction == output"]
set core_inputs  [get_ports {s_axis_h_* m_axis_w_tready core_rst_n scan_en scan_in[*]} -filter "direction == input"]
set core_outputs [get_ports {s_axis_h_tready m_axis_w_* irq scan_out[*]} -filter "direction == output"]

set_input_delay  {*}$axil -max 3000 [concat $axil_inputs [get_ports axil_rst_n]]
set_input_delay  {*}$axil -min 0    [concat $axil_inputs [get_ports axil_rst_n]]
set_output_delay {*}$axil -max 3000 $axil_outputs
set_output_delay {*}$axil -min 0    $axil_outputs
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
