# ============================================================================
# place.tcl : tile, timing-driven placement and design repair
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage floorplan
read_constraints
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------- scan chains
source [file dirname [info script]]/../scan_stitch.tcl

# ---------------------------------------------------------------- ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- spare cells
# Placed and fixed ahead of repair, so that a later fix can be made in metal.
# A third of the clusters stands among the tile's command, step and rounding-sequence registers.
set spare_focus {^\\?(command|step|op_kind|op_index|op_valid|op_tag|round_active|round_slot|odd_slot|west_valid|east_valid)\M}
source [file dirname [info script]]/../spare_cells.tcl
save_stage global

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
limit_slvt 0.20

# ---------------------------------------------------------------- legal placement
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

# Timing is reported as in functional mode, with scan_en held at 0 again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage placed
report_paths place -47
save_stage placed
