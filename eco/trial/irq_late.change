# ============================================================================
# irq_late.change : interrupt output one cycle later
# ============================================================================
# Edits for eco/metal_eco.tcl on the recovered top of release 2.0; net and
# cell names are those of that database. The RTL change is irq_late.patch,
# which puts a new register, irq_early, ahead of u_regs.irq.
#
# _18139_ is the data net of u_regs.irq, the interrupt with the unit's reset
# applied. _04149_ is the QN of u_regs_reset_stage.reset_n_q, the unit's
# registered reset, high while the reset is asserted. Both spares are named
# (at=), those that the nearest-free rule took on the first run, so that a
# rerun wires the same cells.

# ---------------------------------------------------------------- new stage
# The spare flop takes u_regs.irq's old data and becomes irq_early, so that
# u_regs.irq keeps its name, its place in the scan chain and its path to the
# port. The spare flop stays out of scan, with SE and SI on their tie.
use irq_early SDFHx1 D=_18139_ CLK=leaf:core_clk QN=eco_irq_early_qn at=spare_SDFHx1_137

# ---------------------------------------------------------------- second stage
# A spare NOR2 gives u_regs.irq its new data, irq_early while the reset is
# released.
use irq_next NOR2x1 A=eco_irq_early_qn B=_04149_ Y=eco_irq_next at=spare_NOR2x1_143
connect u_regs.irq$_DFF_P_/D eco_irq_next
