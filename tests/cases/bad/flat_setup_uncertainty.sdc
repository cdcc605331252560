# ============================================================================
# flat_setup_uncertainty.sdc : bad case, setup uncertainty beyond any slack
# ============================================================================

source constraints/gavotte_func.sdc
set_clock_uncertainty -setup 300 [all_clocks]
