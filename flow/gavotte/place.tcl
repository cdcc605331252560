# ============================================================================
# place.tcl : top, timing-driven placement and design repair
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage floorplan
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}

# ---------------------------------------------------------------- centre of the spine
# The broadcast stages and the half and root registers of the up path must
# sit at the centre, so that each half of the spine carries one copy of each
# bus. Left free, the placer pulls the east half's stage into the west half,
# towards the sequencer's logic. The region holds only these registers: the
# sequencer itself stays free, because packed into the centre of a spine this
# low its own wiring overflowed the router (run r06).
set block [ord::get_db_block]
set centre_pattern {^(u_bcast_shared|u_up_root|g_half\\?\[\d\\?\]\.(u_bcast_half|u_reset_stage|u_up_chain\.out_))}
set centre_insts [lmap inst [$block getInsts] { expr {[regexp $centre_pattern [$inst getName]] ? $inst : [continue]} }]
if {![llength $centre_insts]} { error "no centre registers match $centre_pattern" }
set centre_area 0.0
foreach inst $centre_insts {
  set master [$inst getMaster]
  set centre_area [expr {$centre_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The region holds its registers at 40% of its rows' area. At half, the
# wires that enter it crowded its west edge beyond the spine's tracks once
# the tiles carried spare cells (run r13).
set die [$block getDieArea]
set tile_rows [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "gavotte_tile" ? [$inst getBBox] : [continue]} }]
set spine_low  [tcl::mathfunc::max {*}[lmap box $tile_rows { expr {[$box yMax] < [$die dy] / 2 ? [$box yMax] : [continue]} }]]
set spine_high [tcl::mathfunc::min {*}[lmap box $tile_rows { expr {[$box yMin] > [$die dy] / 2 ? [$box yMin] : [continue]} }]]
set spine_um   [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]
set centre_width [expr {ceil($centre_area / 0.4 / $spine_um)}]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set half_width [ord::microns_to_dbu [expr {$centre_width / 2}]]
set region [odb::dbRegion_create $block spine_centre]
odb::dbBox_create $region [expr {$centre_x - $half_width}] $spine_low [expr {$centre_x + $half_width}] $spine_high
set group [odb::dbGroup_create $region spine_centre]
foreach inst $centre_insts { $group addInst $inst }
puts [format "spine centre: %d registers, %.1f um2, region %.1f um wide" [llength $centre_insts] $centre_area $centre_width]

# ---------------------------------------------------------------- global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ---------------------------------------------------------------- scan chains
source [file dirname [info script]]/../scan_stitch.tcl

# ---------------------------------------------------------------- ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------- spare cells
# Placed and fixed ahead of repair, so that a later fix can be made in metal.
# A third of the clusters stands among the register interface, the stream logic and the sequencer.
set spare_focus {^\\?(u_regs|u_axil_if|u_stream_in|u_stream_out|u_sequencer)\M}
source [file dirname [info script]]/../spare_cells.tcl
save_stage global

# ---------------------------------------------------------------- repair
estimate_parasitics -placement
repair_design
limit_slvt 0.20

# ---------------------------------------------------------------- broadcast chains
source [file dirname [info script]]/bcast_chains.tcl

# ---------------------------------------------------------------- legal placement
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

# ---------------------------------------------------------------- spine wires, measured
# Signal nets with pins on both sides of a vertical cut, at a quarter, half
# and three quarters of each tile column, against the count that sized the
# spine. Cuts in the channels would also catch the links between neighbouring
# tiles, which cross there beside the tiles, and the end columns have rows
# beside their SRAMs to carry wires as well.
set block [ord::get_db_block]
set cuts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gavotte_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    foreach share {0.25 0.5 0.75} { lappend cuts [expr {[$box xMin] + round($share * [$box dx])}] }
  }
}
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend xs [[$bpin getBBox] xMin] }
  }
  if {[llength $xs] > 1} { lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] }
}
set busiest 0
set busiest_x 0
foreach position [lsort -integer $cuts] {
  set count 0
  foreach span $spans { if {[lindex $span 0] < $position && [lindex $span 1] > $position} { incr count } }
  if {$count > $busiest} { set busiest $count; set busiest_x [ord::dbu_to_microns $position] }
}
set record [open $build/spine_cut.txt w]
puts $record "# spine_cut.txt : busiest cut of the placed spine, written by flow/gavotte/place.tcl"
puts $record [format "%-22s %12d %-4s %s" busiest_cut $busiest "" "signal nets across x = [format %.0f $busiest_x] um"]
close $record

# Timing is reported as in functional mode, with scan_en held at 0 again.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage placed
report_paths place -47
save_stage placed
