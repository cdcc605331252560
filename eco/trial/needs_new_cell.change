# ============================================================================
# needs_new_cell.change : a read-back change that no spare can make
# ============================================================================
# Same format as read_back_inverted.change. COLUMN_STEP bit 0 read back as
# the majority of bits 0 to 2 needs a MAJx2, and the spare clusters hold
# none, so eco/metal_eco.tcl must refuse the change and write nothing.

# read multiplexer
connect _24934_/B2 column_step_majority
connect _24934_/B3 column_step_majority

# majority gate
use column_step_majority MAJx2 A=_02337_ B=_02338_ C=_02339_ Y=column_step_majority
