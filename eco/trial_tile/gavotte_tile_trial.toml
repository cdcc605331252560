# ============================================================================
# gavotte_tile_trial.toml : sign-off of the tile's trial metal-only ECO
# ============================================================================

include = "signoff/gavotte_tile.limits.toml"
design  = "$design"

# The trial builds outside the project (eco/trial_tile/trial_tile.mk), which
# passes its folder and design file with -D. The design file names the
# patched copy of the tile's RTL there.
[vars]
scratch = "/var/cache/gavotte-tiletrial"
design  = "eco/trial_tile/design.json"

# The trial runs frozen, equiv, rtl, slack, drc, lvs and parasitics alone.
# The patched tile answers EXPONENT a cycle later than the release's, and
# the bench runs the whole top, whose RTL is no longer the release's. The
# bench and every check that runs it (gatesim, coverage, mutants) are not
# run.
[files]
synth = "$scratch/synth/synth.v"
def   = "$scratch/exponent_late/final.def"
gds   = "$scratch/exponent_late/final.gds"

# ---------------------------------------------------------------- frozen
# The start is a copy of release 1.2's recovered tile DEF, taken by the
# trial before the change. A spare NOR2 and a spare flop are wired in by
# metal and vias alone, and no cell is added, removed, resized or moved.
# The netlist and the logic change by design, so they are left out. The
# spare flop joins a leaf of core_clk's tree, which the clock tree check
# counts as a changed sink.
[frozen]
start  = "$scratch/released/final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_SDFHx1_238"]
reason = "metal-only ECO on spare cells of release 1.2's recovered tile, eco/metal_eco.tcl with eco/trial_tile/exponent_late.change"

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
# The spare flop stays out of scan, with its scan input and enable on a tie.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
