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

# Beside each SRAM's pins: a register for every pin, at half density. The
# SRAMs are clocked ahead of these registers (clock.tcl), so their inputs
# need no hold buffers.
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

proc master_area {master} { expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]} }
proc pin_count {master pattern} {
  llength [lsearch -all -inline -glob [lmap mterm [$master getMTerms] { $mterm getName }] $pattern]
}

# ---------------------------------------------------------------- spine wires
# The busiest cut of the central spine lies in its west half. It carries one
# copy of the broadcast, one of the up path, the H data from the west end to
# the sequencer and one wire for each scan chain. Beside a tile row the top
# has no horizontal layer, so all of them run on M2, M4 and M6 in the spine.
# 48% of the tracks of the three layers is the highest share that global
# routing bore with no gcell edge short of tracks on the earlier spine of
# three broadcast and four up-path copies.
set broadcast_wires [pin_count $tile_master bcast_*]
set up_wires        [pin_count $tile_master up_*]
set h_wires         [pin_count $sram_master rd_out*]
set scan_wires      [llength [get_ports scan_in*]]
set spine_wires     [expr {$broadcast_wires + $up_wires + $h_wires + $scan_wires}]
set track_share     0.48
set tracks_per_um   [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
set spine_wired     [expr {ceil(($spine_wires / $track_share / $tracks_per_um + 2 * $tile_halo_y) / $grid_y) * $grid_y}]

# The buses alone would fit 12.48 um, but the sequencer's own logic, which
# the placer spreads over the west half of the spine, and the configuration
# and status wires beside the buses need more. 15.36 um is the lowest spine
# that was routed with no violation: at 13.44 um global routing stopped with
# 1,053 nets across a cut of 752 tracks west of the centre (run r06).
set spine_routed    15.36
set spine_min       [expr {max($spine_wired, $spine_routed)}]

# ---------------------------------------------------------------- sizes
# The tile is one channel short of a multiple of the x grid (see the tile's
# floorplan), so the tiles stand on the grid with a 2.16 um channel between.
set pitch_x     [expr {ceil($tile_width / $grid_x) * $grid_x}]
set channel     [expr {$pitch_x - $tile_width}]
set array_width [expr {8 * $pitch_x - $channel}]

# Each end column holds two upright SRAMs, one above and one below the spine,
# and a strip of rows beside their pins. Rows stand only beside the SRAMs:
# the end column above the upper and below the lower SRAM is blocked.
set signal_pins 0
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} { incr signal_pins }
}
set flop        [$db findMaster SDFHx1_ASAP7_75t_R]
set strip_area  [expr {2 * $signal_pins * [master_area $flop] / $strip_density}]
set strip_width [expr {$strip_area / (2 * $sram_height)}]
set end_min     [expr {$edge_margin + $sram_width + 2 * $sram_halo + $strip_width}]
set end_west    [expr {ceil($end_min / $grid_x) * $grid_x}]
set end_east    [expr {ceil($end_min / 0.054) * 0.054}]
set sram_band   [expr {$sram_height + 2 * $sram_halo}]

set sram_area   [expr {4 * [master_area $sram_master]}]
set tap_area    [master_area [$db findMaster $tap_master]]

# The spine is as low as its wires allow. It grows only if the utilization
# would otherwise rise above the target.
set spine $spine_min
for {set pass 0} {$pass < 4} {incr pass} {
  set end_height [expr {$spine + 2 * $sram_band}]
  set taps [expr {round($spine / 0.27) * (ceil($array_width / $tap_pitch) + 2) \
                  + round(2 * $sram_band / 0.27) * (ceil($end_west / $tap_pitch) + ceil($end_east / $tap_pitch) + 4)}]
  set used [expr {$cell_area + $sram_area + $taps * $tap_area}]
  set ends [expr {($end_west + $end_east) * 2 * $sram_band}]
  set spine_util [expr {ceil(max(0, ($used / $utilization - $ends) / ($array_width + $end_west + $end_east)) / $grid_y) * $grid_y}]
  set spine [expr {max($spine_min, $spine_util)}]
}
# SPINE_HEIGHT sets the spine for trials at other heights.
set spine_rule "the larger of spine_height_min and the height for [expr {round(100 * $utilization)}] % utilization"
if {[info exists ::env(SPINE_HEIGHT)] && $::env(SPINE_HEIGHT) ne ""} {
  set spine $::env(SPINE_HEIGHT)
  set spine_rule "set by SPINE_HEIGHT for a trial"
}
set height [expr {ceil((2 * $tile_height + $spine) / 0.54) * 0.54}]
set width  [expr {round(($end_west + $array_width + $end_east) / 0.054) * 0.054}]
if {$tile_height < $sram_band} {
  error "a tile of [format %.2f $tile_height] um is too short for an upright SRAM beside it"
}

# ---------------------------------------------------------------- die and rows
# Rows cover only the band of the spine and the SRAMs. The tiles with their
# halos then cut them away, so that rows stay in the spine and beside the SRAMs.
set rows_bottom [expr {floor(($tile_height - $sram_band) / 0.54) * 0.54}]
set rows_top    [expr {$rows_bottom + floor(($tile_height + $spine + $sram_band - $rows_bottom) / 0.27) * 0.27}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [ord::microns_to_dbu $rows_bottom] || [$box yMax] > [ord::microns_to_dbu $rows_top]} { odb::dbRow_destroy $row }
}
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The end columns above and below their SRAMs take no cells and no wires.
# The wiring blockage stops a row height short of the rows, so that the
# supply vias of the outer rows stay clear of it.
set tech [[ord::get_db] getTech]
set blocked_area 0.0
foreach {x0 x1} [list 0 $end_west [expr {$width - $end_east}] $width] {
  foreach {y0 y1 low high} [list 0 $rows_bottom 0 [expr {$rows_bottom - 0.54}] $rows_top $height [expr {$rows_top + 0.54}] $height] {
    set box [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    odb::dbBlockage_create $block {*}$box
    set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
    set box [lmap value [list $x0 $low $x1 $high] { ord::microns_to_dbu $value }]
    foreach layer {M1 M2 M3 M4 M5 M6} { odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box }
  }
}

# ---------------------------------------------------------------- tiles
# Snake order: tile 0 at the east end of the upper row, tiles 0 to 7 run west,
# tiles 8 to 15 run east along the lower row. The upper row stands as drawn with
# its spine edge to the south, the lower row is mirrored (MX).
# The lower row stands 0.024 um above the grid. Mirrored, a tile's M4 side
# pins would fall half a track off the top's M4 tracks, and this offset puts
# them back on.
set mirror_offset 0.024
set upper_y [expr {$tile_height + $spine}]
dict for {index inst} $tiles {
  if {$index < 8} {
    set column [expr {7 - $index}]
    set location [list [expr {$end_west + $column * $pitch_x}] $upper_y]
    set orientation R0
  } else {
    set column [expr {$index - 8}]
    set location [list [expr {$end_west + $column * $pitch_x}] $mirror_offset]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- SRAMs
# Upright in the ends, one above and one below the spine, pins towards the logic:
# the channel-estimate SRAMs at the west end (MY, pins east), the weight SRAMs at
# the east end (R0, pins west). ASAP7 allows no R90 or R270.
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

# ---------------------------------------------------------------- taps
tapcell -distance $tap_pitch -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

# ---------------------------------------------------------------- power grid
# Rails in the spine, M7 straps over everything, M8 and M9 straps above, and
# supply pins on M9 for the bumps. The tiles are joined from M7 to their M6
# straps, the SRAMs by M5 and M6 straps over their M4 pins.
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
# The kit's V6 cuts are 32 nm square and must stand 45 nm apart (rule
# V6.S.1-2-3), but the default arrays place them 34 nm apart. Every connection
# whose stack holds a V6 cut is therefore given a cut pitch of 0.078 um (46 nm
# apart); the M8 to M9 arrays get 0.114 um for the same reason on V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells gavotte_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# No halo here: the core grid's M7 straps must run on over the SRAMs, because
# the SRAMs' own M5 straps reach the grid only through them.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ---------------------------------------------------------------- pins
# Ports stand on the west and east edges, on M4 and M6 in the spine, because
# beside a tile row the top has no horizontal layer. Where the spine is too
# low for them, the rest go on M6 beside the end SRAMs, which block only M1
# to M4, nearest the spine first. Positions under the SRAMs' own M6 straps
# are left out.
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

proc edge_slots {low high offset step {straps {}}} {
  set slots {}
  for {set y [expr {ceil(($low - $offset) / $step) * $step + $offset}]} {$y <= $high} {set y [expr {$y + $step}]} {
    set free 1
    foreach strap $straps {
      if {$y > [lindex $strap 0] - 0.08 && $y < [lindex $strap 1] + 0.08} { set free 0 }
    }
    if {$free} { lappend slots [format %.3f $y] }
  }
  return $slots
}

set spine_low  [expr {$tile_height + $tile_halo_y + 0.5}]
set spine_high [expr {$tile_height + $spine - $tile_halo_y - 0.5}]
set centre_y   [expr {$tile_height + $spine / 2}]
set side_slots [concat [edge_slots [expr {$below + 0.5}] [expr {$below + $sram_height - 0.5}] 0.016 0.128 $straps] \
                       [edge_slots [expr {$above + 0.5}] [expr {$above + $sram_height - 0.5}] 0.016 0.128 $straps]]
set side_slots [lmap item [lsort -real -index 0 [lmap y $side_slots { list [expr {abs($y - $centre_y)}] $y }]] { lindex $item 1 }]
set slots [concat [lmap y [edge_slots $spine_low $spine_high 0.012 0.096] { list M4 $y }] \
                  [lmap y [edge_slots $spine_low $spine_high 0.016 0.128] { list M6 $y }] \
                  [lmap y $side_slots { list M6 $y }]]

proc place_edge {ports edge} {
  global slots width
  if {[llength $ports] > [llength $slots]} { error "$edge edge: [llength $ports] ports for [llength $slots] positions" }
  set x [expr {$edge eq "west" ? 0 : $width}]
  foreach port $ports slot [lrange $slots 0 [expr {[llength $ports] - 1}]] {
    lassign $slot layer y
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}
# The wide data buses come last, so that they are the ones that go beside the SRAMs.
place_edge [port_bits {core_clk core_rst_n axil_clk axil_rst_n irq scan_en scan_in* s_axil_* s_axis_h_tvalid s_axis_h_tlast s_axis_h_tready s_axis_h_tdata*}] west
place_edge [port_bits {scan_out* m_axis_w_tvalid m_axis_w_tready m_axis_w_tlast m_axis_w_tuser* m_axis_w_tdata*}] east

set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# ---------------------------------------------------------------- record
set taps_placed [llength [lsearch -all -inline [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tap_master]]
set used [expr {$cell_area + $sram_area + $taps_placed * $tap_area}]
set free_height [expr {$spine - 2 * $tile_halo_y}]
set tracks [expr {$free_height * $tracks_per_um}]
set tile_sizes [file dirname $::env(TILE_VIEWS)]/floorplan_sizes.txt

set record [open $build/floorplan_sizes.txt w]
proc line {name value unit derivation} {
  upvar record record
  puts $record [format "%-22s %12s %-4s %s" $name $value $unit $derivation]
}
puts $record "# floorplan_sizes.txt : sizes of both floorplans, written by flow/gavotte/floorplan.tcl"
puts $record ""
puts $record "1 Tile"
if {[file exists $tile_sizes]} {
  set sizes_file [open $tile_sizes]
  foreach text [split [string trim [read $sizes_file]] "\n"] { if {![string match #* $text]} { puts $record $text } }
  close $sizes_file
}
puts $record ""
puts $record "2 Spine wires"
line broadcast_wires $broadcast_wires "" "bcast_* ports of the tile"
line up_wires $up_wires "" "up_* ports of the tile"
line h_wires $h_wires "" "read data of one H SRAM word, west end to the sequencer"
line scan_wires $scan_wires "" "one for each scan chain"
line spine_wires $spine_wires "" "$broadcast_wires + $up_wires + $h_wires + $scan_wires at the busiest cut"
line tracks_per_um [format %.2f $tracks_per_um] /um "M2 at 7 tracks a 0.27 um row, M4 at 0.048 um, M6 at 0.064 um"
line track_share [format %.0f [expr {100 * $track_share}]] % "highest share at which global routing left no gcell edge short of tracks"
line spine_tracks [format %.0f $tracks] "" [format "(%.2f - 2 x %.2f) um x %.2f /um, outside the tile halos" $spine $tile_halo_y $tracks_per_um]
line spine_track_use [format %.1f [expr {100.0 * $spine_wires / $tracks}]] % "at most [format %.0f [expr {100 * $track_share}]] %"
puts $record ""
puts $record "3 Top"
line tile_pitch [format %.3f $pitch_x] um "tile width [format %.3f $tile_width] um rounded up to the $grid_x um grid"
line tile_channel [format %.3f $channel] um "pitch less tile width, at most 10 um"
line array_width [format %.3f $array_width] um "8 x [format %.3f $pitch_x] - [format %.3f $channel]"
line spine_height_wired [format %.3f $spine_wired] um [format "%d / %.2f / %.2f /um + 2 x %.2f, up to the %.2f um grid" $spine_wires $track_share $tracks_per_um $tile_halo_y $grid_y]
line spine_height_routed [format %.3f $spine_routed] um "lowest spine routed with no violation (run r06)"
line spine_height_min [format %.3f $spine_min] um "the larger of the two"
line spine_height [format %.3f $spine] um $spine_rule
line strip_width [format %.3f $strip_width] um [format "%d pins x SDFHx1 x 2 SRAMs / %.1f density / 2 SRAM heights" \
  $signal_pins $strip_density]
line end_min [format %.3f $end_min] um [format "%.2f margin + %.2f SRAM + 2 x %.2f halo + %.2f strip" $edge_margin $sram_width $sram_halo $strip_width]
line end_west [format %.3f $end_west] um "end_min up to the $grid_x um grid, so that the tiles stand on it"
line end_east [format %.3f $end_east] um "end_min up to the 0.054 um site"
line end_rows_height [format %.3f [expr {$spine + 2 * $sram_band}]] um [format "spine + 2 x (%.2f SRAM + 2 x %.2f halo)" $sram_height $sram_halo]
line die_width [format %.3f $width] um "end_west + array_width + end_east"
line die_height [format %.3f $height] um [format "2 x %.3f tile + %.3f spine" $tile_height $spine]
line aspect_ratio [format %.3f [expr {$width / $height}]] "" "width / height, about 2"
puts $record ""
puts $record "4 Top utilization"
line cell_area [format %.1f $cell_area] um2 "top's own standard cells of the synthesized netlist"
line taps $taps_placed "" "TAPCELL_ASAP7_75t_R, [format %.3f $tap_area] um2 each, every $tap_pitch um"
line sram_area [format %.1f $sram_area] um2 "4 x fakeram_256x128"
set spine_area [expr {$width * $height - 2 * $array_width * $tile_height - $blocked_area}]
line spine_area [format %.1f $spine_area] um2 "die area less the two tile rows and the blocked end columns"
line utilization [format %.1f [expr {100 * $used / $spine_area}]] % "(cells + taps + SRAMs) / spine area, target [expr {round(100 * $utilization)}] %"
line spine_for_target [format %.3f $spine_util] um "spine height that would give [expr {round(100 * $utilization)}] %"
line wires_for_target [expr {max(0, int(($spine_util - 2 * $tile_halo_y) * $tracks_per_um * $track_share))}] "" "wires that such a spine could carry at the busiest cut"
close $record

source [file dirname [info script]]/eco.tcl
run_hook gavotte_floorplan

save_stage floorplan
