# ============================================================================
# views.tcl : tile, abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/../lib.tcl

# One corner a session, so that the view holds only that corner's delays.
if {[llength $corners] != 1} { error "views are written one corner a session, not for $corners" }
set source_stage [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final"}]
open_stage $source_stage

# ---------------------------------------------------------------- constraints
# The view is written without the board's driving cell, which would be counted
# into every arc from the clock port. The copies go beside each other, since
# the mode file sources the shared one from its own folder.
set views $build/views
file mkdir $views
foreach source [glob [file dirname $::env(SDC)]/gavotte_tile_*.sdc] {
  set text [read [set channel [open $source]]]
  close $channel
  set channel [open $views/[file tail $source] w]
  puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
}

# scan_en stays free, so that the view has the arcs of both modes.
set ::clock_tree_built [expr {$source_stage in {clock global_route final}}]
read_sdc $views/[file tail $::env(SDC)]
unset_case_analysis [get_ports scan_en]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$source_stage eq "final"} {
  extract_timing_parasitics $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- views
set tag [dict get {slow ss fast ff typical tt} $corners]
write_timing_model -library_name gavotte_tile_$tag -cell_name gavotte_tile $views/gavotte_tile_$tag.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gavotte_tile.lef
}
