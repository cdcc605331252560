# ============================================================================
# gavotte_func.sdc : top level, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
# axil_clk is core_clk divided by 2 outside the block, with rising edges aligned
# at the pins within the pin-to-pin skew budget set in gavotte_common.sdc. Both
# are created on their ports with edges at 0, so the crossing between them is
# timed as a synchronous path with that budget. The divided period is exactly
# twice the core period (1882.352 ps, inside the 1882.353 ps bound) to keep the
# edges aligned.
create_clock -name core_clk -period 941.176  -waveform {0 470.588} [get_ports core_clk]
create_clock -name axil_clk -period 1882.352 -waveform {0 941.176} [get_ports axil_clk]

# ---------------------------------------------------------------- mode
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] gavotte_common.sdc]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axil [at_mean_arrival axil_clk]

# channel estimates, AXI4-Stream slave
set_input_delay  {*}$core -max 425 [get_ports {s_axis_h_tdata[*] s_axis_h_tvalid s_axis_h_tlast}]
set_input_delay  {*}$core -min 0   [get_ports {s_axis_h_tdata[*] s_axis_h_tvalid s_axis_h_tlast}]
set_output_delay {*}$core -max 425 [get_ports s_axis_h_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_h_tready]

# weights, AXI4-Stream master
set_input_delay  {*}$core -max 375 [get_ports m_axis_w_tready]
set_input_delay  {*}$core -min 0   [get_ports m_axis_w_tready]
set_output_delay {*}$core -max 375 [get_ports {m_axis_w_tdata[*] m_axis_w_tvalid m_axis_w_tlast m_axis_w_tuser[*]}]
set_output_delay {*}$core -min 0   [get_ports {m_axis_w_tdata[*] m_axis_w_tvalid m_axis_w_tlast m_axis_w_tuser[*]}]

# registers, AXI4-Lite slave
set_input_delay  {*}$axil -max 940 [get_ports s_axil_* -filter "direction == input"]
set_input_delay  {*}$axil -min 0   [get_ports s_axil_* -filter "direction == input"]
set_output_delay {*}$axil -max 940 [get_ports s_axil_* -filter "direction == output"]
set_output_delay {*}$axil -min 0   [get_ports s_axil_* -filter "direction == output"]

# resets and interrupt, half a period
set_input_delay  {*}$core -max 470.588 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0       [get_ports core_rst_n]
set_input_delay  {*}$axil -max 941.176 [get_ports axil_rst_n]
set_input_delay  {*}$axil -min 0       [get_ports axil_rst_n]
set_output_delay {*}$core -max 470.588 [get_ports irq]
set_output_delay {*}$core -min 0       [get_ports irq]

# scan, half a period
set_input_delay  {*}$core -max 470.588 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -min 0       [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 470.588 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0       [get_ports {scan_out[*]}]
