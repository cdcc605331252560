# gavotte_tile_g2: the tile of speed grade 2, at 1.1875 GHz, sixteen instances
# of one master in the gavotte_g2 block, in the outline of grade 1's tile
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
period_ns = 0.842105                # 1.1875 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Grade 1's tile outline (55.440 x 114.240 um), so that the top's tile
# positions and channels stay
[[goal]]
figure = "die_width_um"
min = 55.43
max = 55.45

[[goal]]
figure = "die_height_um"
min = 114.23
max = 114.25
