# ============================================================================
# gavotte_hold_repair.tcl : router flags for the top's hold repair
# ============================================================================

# The router's hold repair otherwise keeps extra slack at ends that already
# meet the margin: 1,809 of the top's 2,937 hold buffers in release 1.1 sat
# on paths that met hold at both corners without them.
set ::hold_repair_flags {-hold_missed_only}
