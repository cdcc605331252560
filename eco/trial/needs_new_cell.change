# ============================================================================
# needs_new_cell.change : an interrupt change that no spare can make
# ============================================================================
# Same format as irq_late.change, on the recovered top of release 2.0. The
# interrupt as the majority of its register, the unit's reset and the output
# gating needs a MAJx2, and the spare clusters hold none, so
# eco/metal_eco.tcl must refuse the change and write nothing.

# output
connect _18347_/B irq_majority

# majority gate
use irq_majority MAJx2 A=_04216_ B=_04149_ C=_04204_ Y=irq_majority
