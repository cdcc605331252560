# ============================================================================
# gavotte_func.sdc : bad case, the two clocks asynchronous, so no path between them
# ============================================================================

create_clock -name core_clk -period 941.176  -waveform {0 470.588} [get_ports core_clk]
create_clock -name axil_clk -period 1882.352 -waveform {0 941.176} [get_ports axil_clk]
# The bad case: no path between the clocks is timed.
set_clock_groups -asynchronous -group core_clk -group axil_clk
