# ============================================================================
# views.tcl : top level, abstract and timing view of one corner
# ============================================================================

source [file dirname [info script]]/../lib.tcl

# One corner a session, so that the view holds only that corner's delays.
if {[llength $corners] != 1} { error "views are written one corner a session, not for $corners" }
open_stage final

# ---------------------------------------------------------------- constraints
# The SoC drives the ports itself, so the view is written without the board's
# driving cell, which would be counted into every arc from a clock port.
set views $build/views
file mkdir $views
foreach source [glob [file dirname $::env(SDC)]/gavotte_{common,func,shift}.sdc] {
  set text [read [set channel [open $source]]]
  close $channel
  set channel [open $views/[file tail $source] w]
  puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
}

set ::clock_tree_built 1
read_sdc $views/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# ---------------------------------------------------------------- views
set tag [dict get {slow ss fast ff typical tt} $corners]
write_timing_model -library_name gavotte_$tag -cell_name gavotte $views/gavotte_$tag.lib
if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/gavotte.lef
}
