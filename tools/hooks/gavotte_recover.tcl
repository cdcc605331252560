# ============================================================================
# gavotte_recover.tcl : router timing settings for the top's recovery
# ============================================================================

# The router adds a delay where inputs of one gate share a net and switch
# together, up to 6 ps on a path of the top (an OA331 with A1 and B1 on one
# net). The sign-off's timer has no such term, so it is left out here to
# read setup as the sign-off does.
set_joint_inputs 0
