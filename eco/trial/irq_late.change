# ============================================================================
# irq_late.change : interrupt output one cycle later
# ============================================================================
# Edits for eco/metal_eco.tcl on the recovered top of release 2.0; net and
# cell names are those of that database. The RTL change is irq_late.patch.
#
# _04216_ is the QN net of u_regs.irq, which reaches the irq port through
# _18347_ (a NOR2 with the output gating on A) and also drives the next scan
# flop's SI. _04149_ is the QN of u_regs_reset_stage.reset_n_q, the unit's
# registered reset, high while the reset is asserted.

# ---------------------------------------------------------------- new stage
# A spare NOR2 gives the new stage's data, the old interrupt register while
# the reset is released. The spare flop stays out of scan, with SE and SI
# on their tie, so the chain through u_regs.irq keeps its order.
use irq_next NOR2x1 A=_04216_ B=_04149_ Y=eco_irq_next
use irq_late SDFHx1 D=eco_irq_next CLK=leaf:core_clk QN=eco_irq_late_qn

# ---------------------------------------------------------------- output
# The new stage's QN takes the place of _04216_ at the output gate, with
# the same polarity.
connect _18347_/B eco_irq_late_qn
