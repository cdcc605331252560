# ============================================================================
# gavotte_metal.toml : sign-off of the top after its metal-only change
# ============================================================================

include  = "signoff/gavotte.limits.toml"
design   = "design.json"
patience = 4

# axil_clk is core_clk divided by 2 outside the block, rising edges aligned.
related_clocks = [["core_clk", "axil_clk"]]

# The release's top: release 1.2's recovered top with register-map
# revision 2 made in metal on spare cells (eco/metal.mk). The RTL is rtl/,
# which holds the change, and the synthesis is that of rtl/.
[vars]
closed         = "build/gavotte"
recovered      = "build/gavotte_recovered"
metal          = "build/gavotte_metal"
tile           = "build/gavotte_tile_recovered"
tile_signoff   = "build/signoff/gavotte_tile_recovered"

[files]
synth = "$metal/synth/synth.v"
def   = "$metal/final.def"
gds   = "$metal/final.gds"

# ---------------------------------------------------------------- frozen
# The start is release 1.2's recovered top. Spare cells are wired by metal
# and vias alone: no cell is added, removed, resized or moved. The two
# spare flops that hold ADDR_ERR and its enable leave their tie for leaves
# of core_clk's tree, which the clock tree check counts as changed sinks.
[frozen]
start  = "$recovered/final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_SDFHx1_1", "spare_SDFHx1_17"]
reason = "metal-only change of register-map revision 2 on spare cells of release 1.2's recovered top, eco/metal_eco.tcl with eco/addr_err.change"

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
# The closed top leaks 0.5234 mW on the workload at TT (release 1.2, run
# r17), of which 0.5156 mW is the four SRAMs' own (128.9 uW each in their
# Liberty), which no swap reaches. The recovery must at least halve the rest,
# and the metal-only change keeps that goal. Both figures are those of the
# closed top of the same build, from which the recovered top under [frozen]
# was made, and make check-goal-reference compares the first with the
# leakage that the sign-off's power check reads on that top.
[[goal]]
figure = "cell_leakage_share_of_closed"
value  = "(leakage_power_mw - 0.5156) / (0.5234 - 0.5156)"
max    = 0.5
