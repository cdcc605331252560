# ============================================================================
# sram_timing.tcl : SRAM clock lead and write and read slack
# ============================================================================

# Usage: BUILD=build/gavotte STAGE=final CORNERS=slow|fast MODE=func|shift
# OUTPUT=FILE, run by the router. Appends one row for each SRAM: the lead of
# its clock pin over the mean clock arrival of the registers that write it,
# and the worst setup and hold slack of its writes (its input pins) and of
# its reads (the paths from its clock pin).

source [file dirname [info script]]/../flow/lib.tcl

set ::env(LEVEL) gavotte
if {[llength $corners] != 1} { error "one corner a session, not $corners" }
open_stage $::env(STAGE)
set ::clock_tree_built 1
read_sdc constraints/gavotte_$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(STAGE) eq "final"} {
  extract_timing_parasitics $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set fresh [expr {![file exists $::env(OUTPUT)]}]
set channel [open $::env(OUTPUT) a]
if {$fresh} {
  puts $channel "# sram_timing.txt : SRAM clocks and slack, written by scripts/sram_timing.tcl"
  puts $channel [format "%-6s %-6s %-16s %8s %9s %9s %9s %9s" corner mode sram lead_ps wr_setup wr_hold rd_setup rd_hold]
}
set tag [dict get {slow SS fast FF} $corners]
set srams [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] { get_full_name $cell }]
foreach sram [lsort $srams] {
  set inputs {}
  foreach pin [get_pins $sram/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }

  # Writing registers and their mean clock arrival
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start direction] ne "input" || ![get_property $start is_clock]} continue
    set total [expr {$total + [get_property $start arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "no registers write $sram" }
  set lead [expr {$total / $count - [get_property [get_pins $sram/clk] arrival_max_rise]}]

  set wr_setup Inf
  set wr_hold Inf
  foreach pin $inputs {
    set wr_setup [expr {min($wr_setup, [get_property $pin slack_max])}]
    set wr_hold  [expr {min($wr_hold, [get_property $pin slack_min])}]
  }
  # Reads: the paths that start at the SRAM's clock pin
  set rd_setup Inf
  set rd_hold Inf
  foreach path [find_timing_paths -from [get_pins $sram/clk] -path_delay max -group_path_count 1] {
    set rd_setup [expr {min($rd_setup, [get_property $path slack])}]
  }
  foreach path [find_timing_paths -from [get_pins $sram/clk] -path_delay min -group_path_count 1] {
    set rd_hold [expr {min($rd_hold, [get_property $path slack])}]
  }
  if {$rd_setup == Inf || $rd_hold == Inf} { error "no timed read path from $sram" }
  puts $channel [format "%-6s %-6s %-16s %8.1f %9.1f %9.1f %9.1f %9.1f" $tag $::env(MODE) $sram $lead $wr_setup $wr_hold $rd_setup $rd_hold]
}
close $channel
