# ============================================================================
# gavotte_tile.toml : sign-off of the hardened tile
# ============================================================================

include = "signoff/gavotte_tile.limits.toml"
design  = "designs/gavotte_tile.json"

[files]
synth = "build/gavotte_tile/synth.v"
def   = "build/gavotte_tile/final.def"
gds   = "build/gavotte_tile/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gavotte_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gavotte_tile_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# The tile's share of the top's budgets: 65% of the period outside the tile.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
