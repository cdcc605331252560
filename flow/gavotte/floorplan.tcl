# ============================================================================
# floorplan.tcl : top, die, tiles, SRAMs, pins, taps and power grid
# ============================================================================

source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- settings
set utilization   0.56
set grid_x        2.88
set grid_y        0.96
set tile_halo_x   1.08
set tile_halo_y   0.54
set sram_halo     1.08
set edge_margin   1.08
set tap_master    TAPCELL_ASAP7_75t_R
set tap_pitch     25
set weight_sram   {wbuf|weight|wmem}

# Spine wires: broadcast and up path, then registers, configuration, clock,
# reset and scan. They may take at most 70% of the M4 and M6 tracks.
set spine_wires   440
set track_share   0.70
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]

# Beside each SRAM's pins: a register for every pin and about five hold
# buffers for every input pin, at half density.
set hold_buffers  5
set strip_density 0.5

# ---------------------------------------------------------------- objects
set tile_master [$db findMaster gavotte_tile]
set sram_master [$db findMaster fakeram_256x128]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

set tiles {}
set channel_srams {}
set weight_srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {$master eq $tile_master} {
    if {![regexp {\[(\d+)\]} $name -> index]} { regexp {(\d+)\D*$} $name -> index }
    dict set tiles [scan $index %d] $inst
  } elseif {$master eq $sram_master} {
    if {[regexp $weight_sram $name]} { lappend weight_srams $inst } else { lappend channel_srams $inst }
  } else {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set numbers {}
for {set index 0} {$index < 16} {incr index} { lappend numbers $index }
if {[lsort -integer [dict keys $tiles]] ne $numbers} {
  error "tile instances are not numbered 0 to 15: [dict keys $tiles]"
}
if {[llength $channel_srams] != 2 || [llength $weight_srams] != 2} {
  error "expected two channel and two weight SRAMs, found [llength $channel_srams] and [llength $weight_srams]"
}
set channel_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $channel_srams]
set weight_srams  [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $weight_srams]

# ---------------------------------------------------------------- sizes
# The tile is one channel short of a multiple of the x grid (see the tile's
# floorplan), so the tiles stand on the grid with a 2.16 um channel between.
set pitch_x     [expr {ceil($tile_width / $grid_x) * $grid_x}]
set channel     [expr {$pitch_x - $tile_width}]
set array_width [expr {8 * $pitch_x - $channel}]

set input_pins 0
set signal_pins 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  incr signal_pins
  if {[$mterm getIoType] eq "INPUT"} { incr input_pins }
}
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set flop   [$db findMaster SDFHx1_ASAP7_75t_R]
proc master_area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }
set strip_area  [expr {2 * ($input_pins * $hold_buffers * [master_area $buffer] + $signal_pins * [master_area $flop]) / $strip_density}]
set strip_width [expr {max(4.0, $strip_area / (2 * $sram_height))}]
set end_west    [expr {ceil(($edge_margin + $sram_width + 2 * $sram_halo + $strip_width) / $grid_x) * $grid_x}]
set end_min     [expr {$edge_margin + $sram_width + 2 * $sram_halo + $strip_width}]

set sram_area   [expr {4 * [master_area $sram_master]}]
set tap_area    [master_area [$db findMaster $tap_master]]
set spine_min   [expr {$spine_wires / $track_share / $tracks_per_um + 2 * $tile_halo_y}]

# Spine height from the utilization with equal ends, on the y grid, then the
# east end trimmed so that the utilization comes out exact.
set taps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set needed  [expr {($cell_area + $sram_area + $taps * $tap_area) / $utilization}]
  set spine   [expr {ceil(max($spine_min, ($needed - 4 * $end_west * $tile_height) / ($array_width + 2 * $end_west)) / $grid_y) * $grid_y}]
  set height  [expr {2 * $tile_height + $spine}]
  set end_east [expr {max($end_min, ($needed - $array_width * $spine - $end_west * $height) / $height)}]
  set width   [expr {$end_west + $array_width + $end_east}]
  set spine_area [expr {$array_width * $spine + ($end_west + $end_east) * $height}]
  set taps    [expr {round($spine / 0.27) * (ceil($array_width / $tap_pitch) + 2) \
                     + round($height / 0.27) * (ceil($end_west / $tap_pitch) + ceil($end_east / $tap_pitch) + 4)}]
}
set width  [expr {round($width / 0.054) * 0.054}]
set height [expr {ceil($height / 0.54) * 0.54}]

# ---------------------------------------------------------------- die and rows
# Rows cover the die; the tiles with their halos cut them away, so that rows
# stay only in the spine and in the two ends.
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- tiles
# Snake order: tile 0 at the east end of the upper row, tiles 0 to 7 run west,
# tiles 8 to 15 run east along the lower row. The upper row stands as drawn with
# its spine edge to the south, the lower row is mirrored (MX).
set upper_y [expr {$tile_height + $spine}]
dict for {index inst} $tiles {
  if {$index < 8} {
    set column [expr {7 - $index}]
    set location [list [expr {$end_west + $column * $pitch_x}] $upper_y]
    set orientation R0
  } else {
    set column [expr {$index - 8}]
    set location [list [expr {$end_west + $column * $pitch_x}] 0]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- SRAMs
# Upright in the ends, one above and one below the spine, pins towards the logic:
# the channel-estimate SRAMs at the west end (MY, pins east), the weight SRAMs at
# the east end (R0, pins west). ASAP7 allows no R90 or R270.
if {$tile_height < $sram_height + 2 * $sram_halo} {
  error "a tile of [format %.2f $tile_height] um is too short for an upright SRAM beside it"
}
set above [expr {round(($tile_height + $spine + $sram_halo) / 0.048) * 0.048}]
set below [expr {round(($tile_height - $sram_halo - $sram_height) / 0.048) * 0.048}]
set west_x [expr {round($edge_margin / 0.144) * 0.144}]
set east_x [expr {round(($width - $edge_margin - $sram_width) / 0.144) * 0.144}]
foreach inst $channel_srams y [list $above $below] {
  place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
  $inst setPlacementStatus FIRM
}
foreach inst $weight_srams y [list $above $below] {
  place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- pins
# Ports stand on the west and east edges within the spine, on M4 and then M6,
# because beside a tile row the top has no horizontal layer.
proc place_spine_edge {ports edge} {
  global tile_height spine tile_halo_y
  set bottom [expr {$tile_height + $tile_halo_y + 0.5}]
  set usable [expr {$spine - 2 * $tile_halo_y - 1.0}]
  set on_m4 [expr {min([llength $ports], int($usable / 0.096))}]
  set on_m6 [expr {[llength $ports] - $on_m4}]
  if {$on_m6 * 0.128 > $usable} { error "$edge edge: [llength $ports] ports do not fit in the spine" }
  set first [expr {round($bottom / 0.048) * 0.048 + 0.012}]
  place_pin_row [lrange $ports 0 [expr {$on_m4 - 1}]] M4 $edge $first 0.096
  if {$on_m6} {
    set first [expr {round($bottom / 0.064) * 0.064 + 0.016}]
    place_pin_row [lrange $ports $on_m4 end] M6 $edge $first 0.128
  }
}
place_spine_edge [port_bits {s_axis_h_* core_clk core_rst_n axil_clk axil_rst_n irq scan_en scan_in* s_axil_*}] west
place_spine_edge [port_bits {m_axis_w_* scan_out*}] east

set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ---------------------------------------------------------------- taps
tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# ---------------------------------------------------------------- power grid
# Rails in the spine, M7 straps over everything, M8 and M9 straps above, and
# supply pins on M9 for the bumps. The tiles are joined from M7 to their M6
# straps, the SRAMs by M5 straps over their M4 pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
# The default via arrays break the cut spacing above M6, so the cut pitches are set.
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells gavotte_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo [list $tile_halo_x $tile_halo_y]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------- record
set taps_placed [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tap_master]]
set used [expr {$cell_area + $sram_area + $taps_placed * $tap_area}]
set record [open $build/floorplan_sizes.txt w]
puts $record [format "%-28s %12.3f" die_width_um        $width]
puts $record [format "%-28s %12.3f" die_height_um       $height]
puts $record [format "%-28s %12.3f" aspect_ratio        [expr {$width / $height}]]
puts $record [format "%-28s %12.3f" tile_width_um       $tile_width]
puts $record [format "%-28s %12.3f" tile_height_um      $tile_height]
puts $record [format "%-28s %12.3f" tile_channel_um     $channel]
puts $record [format "%-28s %12.3f" array_width_um      $array_width]
puts $record [format "%-28s %12.3f" spine_height_um     $spine]
puts $record [format "%-28s %12.3f" spine_height_min_um $spine_min]
puts $record [format "%-28s %12.3f" end_west_um         $end_west]
puts $record [format "%-28s %12.3f" end_east_um         $end_east]
puts $record [format "%-28s %12.3f" end_min_um          $end_min]
puts $record [format "%-28s %12.3f" strip_width_um      $strip_width]
puts $record [format "%-28s %12.3f" cell_area_um2       $cell_area]
puts $record [format "%-28s %12.3f" sram_area_um2       $sram_area]
puts $record [format "%-28s %12d"   taps                $taps_placed]
puts $record [format "%-28s %12.3f" spine_area_um2      $spine_area]
puts $record [format "%-28s %12.1f" utilization_pct     [expr {100 * $used / $spine_area}]]
set free_height [expr {$spine - 2 * $tile_halo_y}]
puts $record [format "%-28s %12.1f" spine_tracks_m4_m6  [expr {$free_height * $tracks_per_um}]]
puts $record [format "%-28s %12.1f" spine_track_use_pct [expr {100 * $spine_wires / ($free_height * $tracks_per_um)}]]
close $record

source [file dirname [info script]]/eco.tcl

save_stage floorplan
