# ============================================================================
# gavotte_tile_recovered.toml : sign-off of the tile after leakage recovery
# ============================================================================

include = "signoff/gavotte_tile.limits.toml"
design  = "designs/gavotte_tile.json"

# A trial of the recovery on copies names their folders with -D.
[vars]
closed    = "build/gavotte_tile"
recovered = "build/gavotte_tile_recovered"

[files]
synth = "$closed/synth.v"
def   = "$recovered/final.def"
gds   = "$recovered/final.gds"

# ---------------------------------------------------------------- frozen
# The recovery swaps cells for their higher-Vt twins of the same footprint
# and gives fillers and decaps the flavour of their neighbours. Nothing is
# moved, added or removed, and no wire is touched.
[frozen]
start  = "$closed/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "leakage recovery by Vt swaps on the closed routed tile, eco/recover.tcl"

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
name       = "*"
modes      = ["func"]
input_pct  = [0, 65]
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# ---------------------------------------------------------------- goals
# The closed tile leaks 0.0503 mW on the workload at TT (release 1.2, run
# r17). The recovery must at least halve that. The figure is that of the
# closed tile of the same build, which [frozen] names, and make
# check-goal-reference compares it with that tile's own sign-off.
[[goal]]
figure = "leakage_share_of_closed"
value  = "leakage_power_mw / 0.0503"
max    = 0.5

# The tile keeps the 5 ps of setup slack that its recovery keeps in hand
# (eco/eco.mk). This goal was 15 ps while flat timing read the tile's worst
# path 15 ps below the tile's own run (r05); run r11 traced that gap to the
# router's timer, and in OpenSTA the flat paths inside the tiles read the
# tile's own slack (release 1.1, run r12: +22.4 ps both).
[[goal]]
figure = "setup_slack_ns"
min    = 0.005
