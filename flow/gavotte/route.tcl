# ============================================================================
# route.tcl : top, global and detailed routing, fillers
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage clock
remove_dead_buffers
read_constraints_after_tree
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}

# ---------------------------------------------------------------- global route
# The router writes its congestion report only where it finds congestion.
file delete -force $build/global_route_congestion.rpt
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -congestion_report_file $build/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival.
# Read before any parasitics, the SDC took a register 70 to 85 ps earlier
# than the sign-off's at both corners (run r17), so the hold repair padded
# the input paths that far and the sign-off read them -51 ps at SS. The
# SDC is read again wherever the parasitics change.
read_constraints_after_tree
estimate_parasitics -global_routing
report_stage global_route

# Setup is repaired with 25 ps in hand and with Vt swaps, because the hold
# buffers and detailed routing took up to 25 ps from spine paths that met here.
# The broadcast chains keep their buffers, as at the clock stage.
repair_design
repair_timing -setup -setup_margin 25 -skip_buffer_removal
limit_slvt 0.20
set hold_repair_flags {}
run_hook gavotte_hold_repair
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5 {*}$hold_repair_flags
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints_after_tree
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage global_route_repaired
unset_case_analysis [get_ports scan_en]
gate_detailed_route global_route_repaired
save_stage global_route

# ---------------------------------------------------------------- fillers
# Every threshold flavour has its own fillers, since a gap takes the implant
# of the cells beside it.
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
# The sign-off extraction read setup 11 ps below the flow's on the top (run
# r05), so the routed repair keeps 10 ps in hand.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_constraints_after_tree
finish_routed_stage final 5 10
