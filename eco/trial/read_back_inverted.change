# ============================================================================
# read_back_inverted.change : COLUMN_STEP bit 0 read back inverted
# ============================================================================
# Edits for eco/metal_eco.tcl, one a line:
#   connect INST/PIN NET          move a pin to a net, made if new
#   use LABEL KIND PIN=NET ...    wire the nearest free spare of KIND
#
# _02337_ is the QN net of u_regs.column_step_q[0]. It reaches the read
# multiplexer of read_data[0] at B2 and B3 of _24934_, whose output feeds
# nothing else, so an inverter on those two pins alone inverts the bit as
# read back, ahead of the quiet gating of read_data. The register itself and
# its hold path keep their polarity.

# read multiplexer
connect _24934_/B2 column_step_0_inverted
connect _24934_/B3 column_step_0_inverted

# inverter
use column_step_0_read INVx2 A=_02337_ Y=column_step_0_inverted
