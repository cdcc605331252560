# ============================================================================
# clock.tcl : top, clock trunk, trees and timing repair at both corners
# ============================================================================

source [file dirname [info script]]/../lib.tcl

open_stage placed
read_constraints
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFL*}
estimate_parasitics -placement

set block [ord::get_db_block]
set die   [$block getDieArea]
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# ---------------------------------------------------------------- SRAM clocks
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers around them. Their clock pins come off before the
# tree and are hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

# ---------------------------------------------------------------- trunk
# core_clk enters on the west edge. A trunk of buffers runs along the middle
# of the spine to its centre, and the tree is built from there.
set clock_net  [[$block findBTerm core_clk] getNet]
set spine_y    [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
set centre_x   [expr {[ord::dbu_to_microns [$die xMax]] / 2}]
set trunk_step 60.0
set stops      [expr {int(ceil($centre_x / $trunk_step))}]
set trunk      {}
for {set stop 1} {$stop <= $stops} {incr stop} {
  set x [expr {min($centre_x, $stop * $trunk_step)}]
  set buffer [insert_buffer -net [$clock_net getName] -buffer_cell BUFx12f_ASAP7_75t_R \
                -location [list $x $spine_y] -buffer_name clock_trunk_$stop -net_name clock_trunk_$stop]
  set inst [$block findInst [get_full_name $buffer]]
  set clock_net [[$inst findITerm Y] getNet]
  lappend trunk $inst
}
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# ---------------------------------------------------------------- trees
# Below the trunk one tree reaches the sixteen tile clock pins and the spine's
# registers. The tile's timing view gives its own insertion delay, so the tree
# puts each tile pin that much ahead of the spine's registers, which exchange
# data with the tile's registers.
set axil_net [[$block findBTerm axil_clk] getNet]
clock_tree_synthesis -clk_nets [list [$clock_net getName] [$axil_net getName]] \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers -max_skew 30
detailed_placement

# Each SRAM takes the core_clk leaf net of the register tree whose driver is nearest.
proc clock_port {net} {
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver ne "" && $registers && [clock_port $net] eq "core_clk"} { lappend leaves [list $net $driver] }
}
foreach inst $srams {
  set box [$inst getBBox]
  set best ""
  set distance Inf
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set gap [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$gap < $distance} { set distance $gap; set best $net }
  }
  if {$best eq ""} { error "no register leaf net found for [$inst getName]" }
  [$inst findITerm clk] connect $best
}

# Each SRAM is clocked ahead of the registers that write it, so that its
# 50 ps input hold is met without buffers in the data. The clock pin gets a
# buffer of its own beside it (at the SRAM's top corner), which takes the
# pin's load off the leaf. The buffer then moves up the tree, one level at a
# time, until every input of the SRAM meets hold at both corners with
# sram_hold_margin in hand. Writes lose what reads gain, and both keep
# hundreds of picoseconds of setup slack.
set sram_hold_margin 15
set sram_clock_levels 6
proc sram_input_slacks {name} {
  set hold Inf
  set setup Inf
  foreach pin [get_pins $name/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} continue
    set hold  [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  list $hold $setup
}
set sram_clock_plan {}
estimate_parasitics -placement
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [ord::dbu_to_microns [$box xMax]] + 1.0 : [ord::dbu_to_microns [$box xMin]] - 1.0}]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/clk] -location [list $pin_x $pin_y] \
                -buffer_name sram_clock_buffer -net_name sram_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  estimate_parasitics -placement
  lassign [sram_input_slacks $name] hold setup
  set level 0
  while {$hold < $sram_hold_margin && $level < $sram_clock_levels} {
    set driver ""
    foreach iterm [[$input getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr level
    estimate_parasitics -placement
    lassign [sram_input_slacks $name] hold setup
  }
  lappend sram_clock_plan [list $name $level [[$input getNet] getName] $hold $setup]
}
detailed_placement

# ---------------------------------------------------------------- timing behind the tree
read_constraints_after_tree
estimate_parasitics -placement

# The axil_clk registers sit near its pin, so their tree is far shorter than
# the core tree behind the trunk. Both clocks are timed as one synchronous
# pair and their port budgets count from the same board edge, so axil_clk
# gets a chain of buffers at its root until its registers meet the mean
# arrival of the core registers.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in {gavotte_tile fakeram_256x128}} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}
set core_arrival [mean_arrival core_clk]
set port [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBBox]
set port_x [expr {[ord::dbu_to_microns [$port xMax]] + 2.0}]
set port_y [ord::dbu_to_microns [$port yMin]]
set delays 0
while {[mean_arrival axil_clk] < $core_arrival - 15 && $delays < 40} {
  incr delays
  set buffer [insert_buffer -net axil_clk -buffer_cell BUFx4_ASAP7_75t_R \
                -location [list [expr {$port_x + 0.5 * $delays}] $port_y] -buffer_name axil_delay_$delays -net_name axil_delay_$delays]
  set_dont_touch $buffer
  estimate_parasitics -placement
}
puts [format "axil_clk: %d delay buffers, mean arrival %.1f ps against %.1f ps of core_clk" $delays [mean_arrival axil_clk] $core_arrival]
detailed_placement
read_constraints_after_tree
estimate_parasitics -placement
report_clock_tree clock

# Each tile pin plus the tile's own insertion delay (its slow view, at the
# middle of the slew table) against the mean arrival of the spine's registers.
set view [open $::env(TILE_VIEWS)/gavotte_tile_ss.lib]
regexp {max_clock_tree_path;\s*cell_rise[^\{]*\{\s*values\("([^"]+)"} [read $view] -> table
close $view
set table [split $table ,]
set inside [lindex $table [expr {[llength $table] / 2}]]
set channel [open $build/clock_tree.rpt a]
puts $channel [format "core_clk at the slow corner: registers of the spine at %.1f ps on average" [mean_arrival core_clk]]
puts $channel [format "%-22s %10s %10s %10s" tile pin_ps inside_ps total_ps]
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "gavotte_tile" ? [$inst getName] : [continue]} }]] {
  set arrival [get_property [get_pins $inst/core_clk] arrival_max_rise]
  puts $channel [format "%-22s %10.1f %10.1f %10.1f" [string map {\\ {}} $inst] $arrival $inside [expr {$arrival + $inside}]]
}
puts $channel ""
puts $channel [format "%-22s %7s %-40s %10s %10s" sram levels_up clock_net hold_ps setup_ps]
foreach row $sram_clock_plan {
  lassign $row name level net hold setup
  puts $channel [format "%-22s %7d %-40s %10.1f %10.1f" $name $level $net $hold $setup]
}
close $channel

# Setup repair keeps the broadcast chains' buffers: taking them out left
# one buffer driving two or three tile columns, and setup read -299 ps at
# global route (run r15).
repair_timing -setup -setup_margin 5 -skip_buffer_removal
limit_slvt 0.20
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_vt_swap -skip_buffer_removal

# Hold is mended at both corners with 5 ps in hand, on the branch of each
# pin that misses (lib.tcl), and with 25 ps of setup kept through it. The
# delay cells, which the *xp* pattern bars elsewhere, serve here.
#
# Hold on the port paths waits for the route stage. Their budgets count
# from the register nearest the mean clock arrival, and with placement
# parasitics the SDC took one that arrives 22 ps early at SS and 8 ps at FF
# against the routed layout's (run r18), so hold repair here padded every
# input path by that much. scan_en keeps its hold constraint, since its
# setup paths are already left out and a path with neither is
# unconstrained. The exceptions hold for the rest of this session.
report_port_references clock
set_false_path -hold -from [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
set_false_path -hold -to [all_outputs]
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_hold_on_branches 5 5 25
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_supplies
check_constrained

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage clock
save_stage clock
