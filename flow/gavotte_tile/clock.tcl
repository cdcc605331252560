# ============================================================================
# clock.tcl : tile, clock tree and timing repair at both corners
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage placed
read_constraints
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}
estimate_parasitics -placement

# ---------------------------------------------------------------- tree
# One tree from the core_clk pin in the middle of the spine edge. The skew
# bound of 25 ps keeps the port registers within reach of the top's balancing.
build_clock_tree 25 -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
detailed_placement

# ---------------------------------------------------------------- timing behind the tree
read_constraints_after_tree
estimate_parasitics -placement
report_clock_tree clock

# Hold is repaired with 8 ps in hand, because the tile reads 4 to 6 ps worse
# in flat timing of the top than alone.
repair_timing -setup -setup_margin 5
limit_slvt 0.20
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_vt_swap
repair_timing -hold -hold_margin 8
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage clock
save_stage clock
