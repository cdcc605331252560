# ============================================================================
# flat_no_reference.sdc : bad case, a clock that reaches no register
# ============================================================================

source constraints/gavotte_func.sdc
create_clock -name spare_clk -period 941.176 [get_ports scan_en]
