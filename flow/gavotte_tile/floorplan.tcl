# ============================================================================
# floorplan.tcl : tile, die, pins, taps, power grid and scan swap
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- core size
set utilization 0.62
set aspect      $::env(TILE_ASPECT)
set site_width  0.054
set row_pair    0.54
set margin      0.54
set tap_master  TAPCELL_ASAP7_75t_R
set tap_pitch   25

# The top places tiles on a grid of 2.88 um in x and 0.96 um in y, the least
# common multiples of the M1 to M9 track pitches in each direction, so that every
# instance sees the same tracks. The die height is a multiple of 0.96 um, which
# keeps a mirrored tile on the grid too, and the width is one channel (2.16 um)
# short of a multiple of 2.88 um.
set grid_x  2.88
set grid_y  0.96
set channel 2.16

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * [ord::dbu_to_microns [$tap getHeight]]}]

set core_area   [expr {$cell_area / $utilization}]
set die_width   [expr {ceil((sqrt($core_area / $aspect) + 2 * $margin + $channel) / $grid_x) * $grid_x - $channel}]
set core_width  [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {$core_area / $core_width}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {round($core_height / 0.27) * (ceil($core_width / $tap_pitch) + 2)}]
  set core_height [expr {round(($cell_area + $taps * $tap_area) / $utilization / $core_width / $row_pair) * $row_pair}]
}
set die_height [expr {ceil(($core_height + 2 * $margin) / $grid_y) * $grid_y}]
set core_x     [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]

# ---------------------------------------------------------------- die and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $margin [expr {$core_x + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# ---------------------------------------------------------------- pins
# The spine is below the south edge, so the pins there are on M5, which the top
# reaches from its horizontal spine wires. The link pins on the side edges are on
# M4, which runs straight across the channel to the neighbouring tile.
set centre     [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
set left       [port_bits {tile_index* link_reverse bcast_cmd* bcast_step* bcast_scalar* bcast_op_* bcast_ahead_data*}]
set right      [port_bits {up_diag_valid up_diag* up_col_* up_exp_valid scan_en scan_in* scan_out*}]
set south_step [expr {floor(($die_width / 2 - 1.0) / max([llength $left], [llength $right]) / 0.048) * 0.048}]
place_pin_row {core_clk core_rst_n} M5 south $centre 0.096
place_pin_row [lreverse $left] M5 south [expr {$centre - 0.096 - $south_step}] [expr {-$south_step}]
place_pin_row $right M5 south [expr {$centre + 0.192 + $south_step}] $south_step

# West outputs face the east inputs of the next tile and the other way round.
set side_first 1.020
set side_step  0.096
place_pin_row [port_bits {west_out_valid west_out_index* west_out_tag* west_out_data* west_in_valid west_in_index* west_in_tag* west_in_data*}] M4 west $side_first $side_step
place_pin_row [port_bits {east_in_valid east_in_index* east_in_tag* east_in_data* east_out_valid east_out_index* east_out_tag* east_out_data*}] M4 east $side_first $side_step

set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ---------------------------------------------------------------- taps
tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master

# ---------------------------------------------------------------- power grid
# Rails on M1 and M2, straps on M5 and M6. M7 to M9 belong to the top, which
# joins the M6 straps from its own M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# ---------------------------------------------------------------- record
set taps_placed [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tap_master]]
set record [open $build/floorplan_sizes.txt w]
proc line {name value unit derivation} {
  upvar record record
  puts $record [format "%-22s %12s %-4s %s" $name $value $unit $derivation]
}
puts $record "# floorplan_sizes.txt : sizes of the tile floorplan, written by flow/gavotte_tile/floorplan.tcl"
line cell_area [format %.1f $cell_area] um2 "standard cells of the synthesized netlist"
line taps $taps_placed "" "$tap_master, every $tap_pitch um"
line core_area [format %.1f [expr {$core_width * $core_height}]] um2 "(cells + taps) / [format %.2f $utilization]"
line aspect [format %.2f $aspect] "" "height over width, chosen so that the top comes out about 2 : 1"
line die_width [format %.3f $die_width] um "sqrt(core / aspect) + 2 x $margin margin, on the $grid_x um grid less one $channel um channel"
line core_width [format %.3f $core_width] um "die width less the margins, in whole $site_width um sites"
line core_height [format %.3f $core_height] um "core area / core width, in whole $row_pair um row pairs"
line die_height [format %.3f $die_height] um "core height + 2 x $margin margin, up to the $grid_y um grid"
line utilization [format %.1f [expr {100 * ($cell_area + $taps_placed * $tap_area) / ($core_width * $core_height)}]] % "(cells + taps) / core, target [expr {round(100 * $utilization)}] %"
close $record

source [file dirname [info script]]/eco.tcl

save_stage floorplan
