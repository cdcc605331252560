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
report_port_references global_route

# Setup is repaired with 25 ps in hand and with Vt swaps, because the hold
# buffers and detailed routing took up to 25 ps from spine paths that met here.
# The broadcast chains keep their buffers, as at the clock stage.
repair_design
repair_timing -setup -setup_margin 25 -skip_buffer_removal
limit_slvt 0.20

# Hold is mended on the branch of each pin that misses (lib.tcl). Paths
# from input ports are left to the repair after detailed routing, on the
# extraction: on the global routes' estimates their capture clocks lie late
# against the reference register, and they read hold at FF up to 60 ps
# lower than on the extraction (run r22).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_hold_on_branches 5 {} 25
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints_after_tree
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
report_stage global_route_repaired
report_input_ends global_route_repaired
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
# The SDC is read on the extraction, which timing takes at once only with
# -for_timing: read on the global routes' estimates, the port budgets kept
# their reference. The routed repair keeps 10 ps of setup in hand, since
# the sign-off extraction read setup 11 ps below the flow's (run r05), and
# extracts every net exactly: on its sample it put a 76 ps hold cell on a
# carry chain with 12 ps of setup that the full extraction read at -15 ps
# (run r22). Its hold repair, like the clock stage's, pads only ends that
# miss, and its setup repair keeps the broadcast chains' buffers and the
# branches' delay cells.
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints_after_tree
extract_timing_parasitics $platform/rcx_patterns.rules

# ---------------------------------------------------------------- hold on the extraction
# Hold is mended on the branches again, now on the extraction, where the
# paths from input ports are first judged. The router's own repair that
# follows puts its cells at the pin that misses, which on an enable
# multiplexer also delays the valid input on its select: on run r22's
# layout that left four such ends at +17 ps of setup at SS, with 70 ps of
# hold at FF. Legal cells stay where they are unless a new cell needs their
# place, and only the nets of the new and moved cells are routed again.
# Port paths aim 5 ps above the sign-off's reference, which lies on the
# mean at FF: the flow's single reference for both corners arrived 4.8 ps
# after that mean on the layout of the pin-to-pin budget, and a margin
# counted from it left 28 input ends up to 2.1 ps short at sign-off. A pass
# mends one branch of each end, so passes repeat while they add cells: once
# a cell went on the tlast branch of u_stream_in.frame_dropped, its tvalid
# branch was the one left short.
set places {}
foreach inst [[ord::get_db_block] getInsts] { dict set places [$inst getName] [$inst getLocation] }
remove_fillers
global_route -start_incremental
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
set port_margin [expr {5 + [reference_lead fast]}]
for {set pass 0} {$pass < 3} {incr pass} {
  if {![repair_hold_on_branches 5 $port_margin 10 0]} break
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
detailed_placement
set split {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set split [$net getName] $net }
  }
}
dict for {name net} $split { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
global_route -end_incremental
detailed_route -output_drc $build/route_eco_drc.rpt -verbose 1
filler_placement {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints_after_tree
extract_timing_parasitics $platform/rcx_patterns.rules
report_port_references routed
set_case_analysis 0 [get_ports scan_en]
report_input_ends routed
unset_case_analysis [get_ports scan_en]
set hold_repair_flags {}
run_hook gavotte_hold_repair
finish_routed_stage final 5 10 [dict create hold $hold_repair_flags setup -skip_buffer_removal exact 1]
read_constraints_after_tree
extract_timing_parasitics $platform/rcx_patterns.rules
report_port_references final
