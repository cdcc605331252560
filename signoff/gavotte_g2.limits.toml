# gavotte_g2: the top level of speed grade 2, at 1.1875 GHz, with sixteen
# gavotte_tile_g2 instances and four SRAMs, in the outline of grade 1
kind = "block"
kit = "asap7"
cells = 34000                       # twice the estimate of 17,000 of the top's own cells

[limits]
ir_drop_pct = 2.0                   # the top's share of the 3% per rail

[routing]
top_layer = "M7"                    # the top routes on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the grid

[power]
macro_mw.fakeram_256x128 = 3.4      # per SRAM: 3 mW at 1.0625 GHz, scaled to 1.1875 GHz

# Clocks by mode
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.684211                # 593.75 MHz, the core clock divided by 2 outside the block
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.842105                # 1.1875 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, functional mode: the SoC's wires, as in grade 1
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

# Throughput: two carriers per block, 2 x 69 bundles of four resource blocks
# (LANES = 1) in 95% of a 0.5 ms slot at 1.1875 GHz, so a bundle takes at most
# 0.95 x 593,750 / 138 = 4,087 cycles, printed per two resource blocks; and the
# factorization's column step, from the workload run of the testbench
[[goal]]
figure = "bench_bundle_cycles"      # FIGURE bundle_cycles: longest bundle interval, per two resource blocks
max = 2043

[[goal]]
figure = "bench_column_step_cycles" # FIGURE column_step_cycles: longest column step of the factorization
max = 24

# Power of the block with its tiles on the workload: grade 1's closed top
# (158.5 mW at 1.0625 GHz) scaled by the clock, plus 7%
[[goal]]
figure = "power_mw"
max = 190

# Grade 1's outline (503.982 x 244.080 um), so that either grade drops into
# the SoC's floorplan
[[goal]]
figure = "die_width_um"
min = 503.97
max = 503.99

[[goal]]
figure = "die_height_um"
min = 244.07
max = 244.09
