# ============================================================================
# gavotte_recovered.toml : sign-off of the top after leakage recovery
# ============================================================================

include  = "signoff/gavotte.limits.toml"
design   = "design.json"
patience = 4

# axil_clk is core_clk divided by 2 outside the block, rising edges aligned at the
# pins within the 20 ps budget that the constraints add between the two clocks.
related_clocks = [["core_clk", "axil_clk"]]

# A trial of the recovery on copies names their folders with -D.
[vars]
closed         = "build/gavotte"
recovered      = "build/gavotte_recovered"
tile           = "build/gavotte_tile_recovered"
tile_signoff   = "build/signoff/gavotte_tile_recovered"

[files]
synth = "$closed/synth.v"
def   = "$recovered/final.def"
gds   = "$recovered/final.gds"

# ---------------------------------------------------------------- frozen
# The recovery swaps the top's own cells for their higher-Vt twins of the
# same footprint and gives fillers and decaps the flavour of their
# neighbours. Nothing is moved, added or removed, and no wire is touched.
[frozen]
start  = "$closed/final.def"
keep   = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "leakage recovery by Vt swaps on the closed routed top, eco/recover.tcl"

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

# The recovered tile, by the views and GDS of its own recovery and its run.
[[macro]]
name   = "gavotte_tile"
lef    = "$tile/views/gavotte_tile.lef"
gds    = "$tile/final.gds"
lib    = { slow = "$tile/views/gavotte_tile_ss.lib", typical = "$tile/views/gavotte_tile_tt.lib", fast = "$tile/views/gavotte_tile_ff.lib" }
report = "$tile_signoff/report.json"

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

# ---------------------------------------------------------------- goals
# The closed top leaks 0.5410 mW on the workload at TT (release 2.1, run
# r24), of which 0.5156 mW is the four SRAMs' own (128.9 uW each in their
# Liberty), which no swap reaches. The recovery must at least halve the rest.
# Both figures are those of the closed top of the same build, which [frozen]
# names, and make check-goal-reference compares the first with the leakage
# that the sign-off's power check reads on that top.
[[goal]]
figure = "cell_leakage_share_of_closed"
value  = "(leakage_power_mw - 0.5156) / (0.5410 - 0.5156)"
max    = 0.5
