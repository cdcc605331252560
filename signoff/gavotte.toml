# ============================================================================
# gavotte.toml : sign-off of the top level
# ============================================================================

include  = "signoff/gavotte.limits.toml"
design   = "design.json"
patience = 4

# axil_clk is core_clk divided by 2 outside the block, rising edges aligned at the
# pins within the 20 ps budget that the constraints add between the two clocks.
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
hold   = { scan_en = 0, "scan_in*" = 0, "g_tile*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement; each chain reaches its tile's scan_in[0] through spine flops, which the RTL ties straight to scan_in[c]"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "lockup latch of the scan chain where it passes from the axil_clk segment into the core_clk flops"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "byte offset within a 32-bit register; the register map is decoded by word"
