# gavotte_tile: the hardened tile, sixteen instances of one master in the gavotte block
kind = "block"
kit = "asap7"
cells = 54000                       # twice the estimate of 27,000 cells per tile

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% per rail

[routing]
top_layer = "M6"                    # tiles route on M1 to M6
top_supply_layer = "M6"             # M7 to M9 belong to the top's grid

# Clocks by mode. Port budgets of the tile are the team's split of the top's.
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

# Outline at RTL freeze: 62% starting utilization gives 55.44 x 114.24 um (6,333 um2)
[[goal]]
figure = "die_area_um2"
max = 6350
