# ============================================================================
# handoff.tcl : hand-off views of a routed level, one corner or mode
# ============================================================================

source [file dirname [info script]]/lib.tcl

# One corner a session, so that every view holds that corner's delays alone.
if {[llength $corners] != 1} { error "hand-off views are written one corner a session, not for $corners" }
open_stage final

set level   $::env(LEVEL)
set handoff $::env(HANDOFF)
set work    $::env(HANDOFF_WORK)
file mkdir $handoff $work

# ---------------------------------------------------------------- parasitics
source $platform/setRC.tcl
extract_timing_parasitics $platform/rcx_patterns.rules
set ::clock_tree_built 1

# ---------------------------------------------------------------- constraints of a mode
# Reading the mode's own file resolves the port budgets against this tree, so
# the written copy holds plain values and reference pins and sources nothing.
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $::env(SDC_DIR)/${level}_$mode.sdc
  write_sdc $handoff/${level}_$mode.sdc
  exit
}

# ---------------------------------------------------------------- constraints of the views
# The views are written without the board's driving cell, which would be
# counted into every arc from a clock port. The copies go beside each other,
# since a mode file sources the shared one from its own folder.
foreach source [glob $::env(SDC_DIR)/${level}_{common,func,shift}.sdc] {
  set text [read [set channel [open $source]]]
  close $channel
  set channel [open $work/[file tail $source] w]
  puts -nonewline $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
}

read_sdc $work/${level}_func.sdc
# scan_en is left free, so that the views carry the arcs of both modes.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------- views
set tag [dict get {slow ss fast ff typical tt} $corners]
write_timing_model -library_name ${level}_$tag -cell_name $level $handoff/${level}_$tag.lib
write_spef $handoff/${level}_$tag.spef

if {$corners eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
  # Fillers, decaps and taps carry no logic and have no timing view, so the
  # netlist leaves them to the GDS.
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $handoff/$level.v
}
