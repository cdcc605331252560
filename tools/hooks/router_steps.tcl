# ============================================================================
# router_steps.tcl : steps of the router's own, as plain procs
# ============================================================================

# ---------------------------------------------------------------- clock tree
# Tree with a bound on skew (ps), other options as for clock_tree_synthesis
proc build_clock_tree {skew args} {
  clock_tree_synthesis {*}$args -max_skew $skew
}

# ---------------------------------------------------------------- routing
# True where the global routes can be routed clean
proc global_routes_routable {report} {
  check_routability -report_file $report
}

# Setup and hold repair on extracted wires, three rounds, no Vt swaps.
# Options: hold (flags of its hold repair), setup (more flags of its setup
# repair) and exact (1: every net extracted exactly, not a sample).
proc repair_timing_routed {setup_margin hold_margin rules {options {}}} {
  set hold [expr {[dict exists $options hold] ? [list -hold_args [dict get $options hold]] : {}}]
  set setup [expr {[dict exists $options setup] ? [dict get $options setup] : {}}]
  set extract [list -ext_model_file $rules]
  if {[dict exists $options exact] && [dict get $options exact]} { lappend extract -exact }
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -repair_args [concat -skip_vt_swap $setup] -extract_args $extract {*}$hold
}

# Antennas cured by metal bridges alone, other options as for detailed_route
proc route_with_antenna_bridges {args} {
  detailed_route {*}$args -bridge_antennas
}

# Count of the route markers that are left
proc finish_detailed_route {} {
  finish_route
}

proc count_wiring_faults {} {
  check_wiring
}

# ---------------------------------------------------------------- extraction
proc extract_timing_parasitics {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# ---------------------------------------------------------------- timing objects
proc timing_instance {inst} {
  sta::db_to_sta_inst $inst
}

# ---------------------------------------------------------------- GDS
# Cells whose names match empty may have no layout
proc stream_gds {technology cells empty file} {
  write_gds -tech $technology -cells $cells -allow_empty $empty $file
}
