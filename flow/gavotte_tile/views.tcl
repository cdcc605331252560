# ============================================================================
# views.tcl : tile, abstract and timing view for the top
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage placed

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
set ::env(SDC) $views/[file tail $::env(SDC)]
read_constraints
estimate_parasitics -placement

# ---------------------------------------------------------------- views
write_timing_model -library_name gavotte_tile_ss -cell_name gavotte_tile $views/gavotte_tile_ss.lib
write_abstract_lef -bloat_occupied_layers $views/gavotte_tile.lef
