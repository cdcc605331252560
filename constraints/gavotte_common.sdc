# ============================================================================
# gavotte_common.sdc : top level, settings shared by both modes
# ============================================================================

# ---------------------------------------------------------------- margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- clock pins
# axil_clk may reach its pin up to 20 ps before or after core_clk reaches its
# own: the SoC's pin-to-pin skew budget (integration notes, section 3). It
# comes on top of the margins above on every path between the two clocks, in
# both directions; an inter-clock uncertainty replaces a clock's own for the
# pair, so each figure holds both.
set clock_pin_skew 20
foreach {from to} {core_clk axil_clk axil_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {28 + $clock_pin_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold  [expr {8 + $clock_pin_skew}]
}

# ---------------------------------------------------------------- board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
