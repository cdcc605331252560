# ============================================================================
# gavotte.toml : sign-off of the top level
# ============================================================================

include  = "signoff/gavotte.limits.toml"
design   = "design.json"
patience = 4

# axil_clk is core_clk divided by 2 outside the block, rising edges aligned.
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/gavotte/synth.v"
def   = "build/gavotte/final.def"
gds   = "build/gavotte/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gavotte_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gavotte_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "gavotte_tile"
lef  = "build/gavotte_tile/views/gavotte_tile.lef"
gds  = "build/gavotte_tile/final.gds"
lib  = { slow = "build/gavotte_tile/views/gavotte_tile_ss.lib", typical = "build/gavotte_tile/views/gavotte_tile_tt.lib", fast = "build/gavotte_tile/views/gavotte_tile_ff.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"
