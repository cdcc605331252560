# ============================================================================
# place.tcl : top, timing-driven placement and design repair
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage floorplan
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}

# ---------------------------------------------------------------- ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)
save_stage global

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------- legal placement
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supplies
# scan_out comes from the tiles' scan outputs, which stay tied low until the
# chains are stitched, so the tile's view has no arc to them yet.
check_constrained {scan_out*}

# Timing is reported as in functional mode, with scan_en held at 0 again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage placed
report_paths place -47
save_stage placed
