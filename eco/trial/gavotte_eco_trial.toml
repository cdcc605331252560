# ============================================================================
# gavotte_eco_trial.toml : sign-off of the top's trial metal-only ECO
# ============================================================================

include  = "signoff/gavotte.limits.toml"
design   = "$design"
patience = 4

# axil_clk is core_clk divided by 2 outside the block, rising edges aligned at the
# pins within the 20 ps budget that the constraints add between the two clocks.
related_clocks = [["core_clk", "axil_clk"]]

# The trial builds outside the project (eco/trial/trial.mk), which passes its
# folder and design file with -D. The design file names the patched copy of
# the RTL there.
[vars]
scratch = "/var/cache/gavotte-eco"
design  = "eco/trial/design.json"

# The trial runs the checks that judge the layout and its netlist (frozen,
# equiv, rtl, slack, clocks). The bench and every check that runs it
# (gatesim, coverage, mutants) judge the design, which the trial changes only
# to exercise the stage, so they are not run.
[files]
synth = "$scratch/synth/synth.v"
def   = "$scratch/irq_late/final.def"
gds   = "$scratch/irq_late/final.gds"

# ---------------------------------------------------------------- frozen
# The start is a copy of the released top's DEF, taken by the trial before
# the change. A spare flop and gates are wired in by metal and vias alone,
# and no cell is added, removed, resized or moved. The netlist and the logic
# change by design, so they are left out. The spare flop leaves its tie for
# a leaf of core_clk's tree, which the clock tree check counts as a changed
# sink.
[frozen]
start  = "$scratch/released/final.def"
keep   = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_SDFHx1_137"]
reason = "metal-only ECO on spare cells of the released top, eco/metal_eco.tcl with eco/trial/irq_late.change"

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

# The released tile, by the copies of its views and GDS that the trial took.
[[macro]]
name = "gavotte_tile"
lef  = "$scratch/released/tile/gavotte_tile.lef"
gds  = "$scratch/released/tile/final.gds"
lib  = { slow = "$scratch/released/tile/gavotte_tile_ss.lib", typical = "$scratch/released/tile/gavotte_tile_tt.lib", fast = "$scratch/released/tile/gavotte_tile_ff.lib" }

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
