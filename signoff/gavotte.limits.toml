# gavotte: the top level, with sixteen gavotte_tile instances and four SRAMs
kind = "block"
kit = "asap7"
cells = 34000                       # twice the estimate of 17,000 of the top's own cells

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"                    # the top routes on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 3.0      # per SRAM, for the IR-drop analysis

# Clocks by mode
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.882353                # 531.25 MHz, the core clock divided by 2 outside the block
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941176                # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, functional mode
[[timing.port]]
name = "s_axis_h_*"                 # channel estimates, from the estimator across the die
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_w_*"                 # weights, to the adjacent equalizer
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axil_*"                   # AXI4-Lite registers
modes = ["func"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                          # resets and interrupt
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets, scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and factorization latency, from the workload run of the testbench
[[goal]]
figure = "bench_bundle_cycles"      # FIGURE bundle_cycles: longest bundle interval, per two resource blocks
max = 2400

[[goal]]
figure = "bench_column_step_cycles" # FIGURE column_step_cycles: longest column step of the factorization
max = 24

# Outline at RTL freeze: 56% starting utilization of the top gives a central spine of
# about 12.5 um, so 508.5 x 241.4 um (122,740 um2) from the frozen design's areas,
# with room for the spine's own registers to change by a few hundred um2
[[goal]]
figure = "die_area_um2"
max = 123500
