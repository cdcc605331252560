# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================
# Run by OpenSTA, the sign-off's timer, with MODE (func, shift), CORNER (SS, FF), TOP_OUT and
# TILE_OUT (the sign-off output folders of gavotte and gavotte_tile) in the
# environment, and FLAT_SDC in place of the mode's SDC for a bad case. Exit 0
# only when setup and hold slack are both met.

set mode    $::env(MODE)
set corner  $::env(CORNER)
set top_out $::env(TOP_OUT)
set tile_out $::env(TILE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

if {[catch {

  # ---------------------------------------------------------------- libraries
  set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]
  if {[llength $libs] < 15} { error "only [llength $libs] cell libraries for $corner" }
  foreach lib $libs { read_liberty $lib }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  # ---------------------------------------------------------------- netlists
  read_verilog $tile_out/layout/final.v
  read_verilog $top_out/layout/final.v
  link_design gavotte

  # ---------------------------------------------------------------- constraints
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/gavotte_$mode.sdc"}]
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- parasitics
  read_spef $top_out/parasitics/$corner.spef
  set tiles [get_cells -hierarchical -filter "ref_name == gavotte_tile"]
  if {[llength $tiles] != 16} { error "[llength $tiles] tile instances, expected 16" }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_out/parasitics/$corner.spef
  }

  # ---------------------------------------------------------------- port paths
  # Port budgets count from the register whose clock arrives nearest the
  # mean. Flat, that mean takes in the tiles' registers as well, which moved
  # the reference 46 ps earlier at FF than the top's own sign-off puts it
  # (run r11). Paths from and to the top's ports are therefore judged by the
  # top's sign-off and are only reported here, before they are set aside.
  set port_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set port_hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "flat_timing %s %s: with port paths on the flat mean, setup %.1f ps, hold %.1f ps" $mode $corner $port_setup $port_hold]
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]

  # ---------------------------------------------------------------- slack
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  puts [format "flat_timing %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  set failed [expr {$setup < 0 || $hold < 0}]

} message]} {
  puts "flat_timing: could not run: $message"
  exit 2
}
puts [expr {$failed ? "flat_timing: FAIL" : "flat_timing: PASS"}]
exit $failed
