# ============================================================================
# check_floorplan.tcl : floorplan, layout and scan targets of a level
# ============================================================================
# Reads $BUILD/$CHECK_STAGE.odb (floorplan or placed) of level $LEVEL. A file
# named by CHECK_CASE is sourced after the database is read, to spoil it on
# purpose for the cases under tests/cases. Exit 1 on any failed check.

set stage   [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set level   $::env(LEVEL)
set is_tile [expr {$level eq "gavotte_tile"}]
read_db $::env(BUILD)/$stage.odb
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block  [ord::get_db_block]
set die    [$block getDieArea]
proc um {value} { ord::dbu_to_microns $value }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
# A miss listed in signoff/pending as LEVEL_CHECK is reported as open and does
# not fail the run. A bad case ignores the list, since it must show the failure.
set pending {}
if {![info exists ::env(CHECK_CASE)] && [file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach row [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(.*)$} $row -> key reason]} { dict set pending $key $reason }
  }
  close $file
}

set failures 0
proc verdict {name ok detail} {
  global failures pending level
  if {!$ok && [dict exists $pending ${level}_$name]} {
    puts [format "%-6s %-22s %s (listed: %s)" OPEN $name $detail [dict get $pending ${level}_$name]]
    return
  }
  puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

# ---------------------------------------------------------------- objects
set macros {}
set cells_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} { lappend macros $inst; continue }
  # Scan flops count at the size of the flop that synthesis chose.
  if {$stage eq "floorplan" && [regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set master [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour]
  }
  set cells_area [expr {$cells_area + [area $master]}]
  if {![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
}
set tiles [lsearch -all -inline -regexp [lmap inst $macros { list [[$inst getMaster] getName] $inst }] {^gavotte_tile }]
set tiles [lmap pair $tiles { lindex $pair 1 }]

# The die less the tile bands and the blocked end columns
proc spine_area {} {
  global block die tiles spine_low spine_high
  set bands 0.0
  set spine_low 0
  set spine_high [um [$die yMax]]
  foreach orientation {R0 MX} {
    set members [lmap inst $tiles { expr {[$inst getOrient] eq $orientation ? $inst : [continue]} }]
    if {![llength $members]} continue
    set boxes [lmap inst $members { $inst getBBox }]
    set low  [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set bands [expr {$bands + [um [expr {$high - $low}]] * [um [[lindex $boxes 0] dy]]}]
    if {$orientation eq "MX"} { set spine_low [um [[lindex $boxes 0] yMax]] } else { set spine_high [um [[lindex $boxes 0] yMin]] }
  }
  # The end columns above and below their SRAMs are blocked and count out of the spine.
  set blocked 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blocked [expr {$blocked + [um [$box dx]] * [um [$box dy]]}]
  }
  set spine [expr {[um [$die dx]] * [um [$die dy]] - $bands - $blocked}]
  return $spine
}

# ---------------------------------------------------------------- utilization
if {$stage eq "floorplan"} {
  if {$is_tile} {
    set core [$block getCoreArea]
    set used [expr {100 * $cells_area / ([um [$core dx]] * [um [$core dy]])}]
    verdict utilization [expr {abs($used - 62) <= 1.0}] [format "%.1f%% of the core, target 62%%" $used]
  } else {
    set sram_area 0.0
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set sram_area [expr {$sram_area + [area [$inst getMaster]]}] }
    }
    set spine [spine_area]
    set used [expr {100 * ($cells_area + $sram_area) / $spine}]

    # Spine wires at the busiest cut, as the floorplan counts them, on at most
    # 48% of the M2, M4 and M6 tracks between the tile halos.
    set tile_master [[lindex $tiles 0] getMaster]
    set sram_master [[ord::get_db] findMaster fakeram_256x128]
    proc pins_like {master pattern} { llength [lsearch -all -glob [lmap mterm [$master getMTerms] { $mterm getName }] $pattern] }
    set scan_chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] scan_in*]]
    set wires [expr {[pins_like $tile_master bcast_*] + [pins_like $tile_master up_*] + [pins_like $sram_master rd_out*] + $scan_chains}]
    set tracks_per_um [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
    set spine_height [expr {$spine_high - $spine_low}]
    set track_use [expr {100.0 * $wires / (($spine_height - 2 * 0.54) * $tracks_per_um)}]
    set track_bound [expr {ceil(($wires / 0.48 / $tracks_per_um + 2 * 0.54) / 0.96) * 0.96}]
    set at_bound [expr {$spine_height <= $track_bound + 0.96}]
    verdict utilization [expr {abs($used - 56) <= 1.0}] [format "%.1f%% of the spine and the SRAM bands, target 56%%" $used]
    verdict spine_tracks [expr {$track_use <= 48.0}] [format "spine %.2f um with %d wires on %.1f%% of the M2, M4 and M6 tracks, at most 48%%%s" \
      $spine_height $wires $track_use [expr {$at_bound ? ", at the lowest height that the limit allows" : ""}]]
  }
}

# ---------------------------------------------------------------- spare cells
# The plan asks for about 1% of the cell area in spare clusters, every input
# on a tie. The top's utilization is quoted with and without them.
if {$stage eq "placed"} {
  set spare_area 0.0
  set spares 0
  set loose {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_tie_* [$inst getName]]} continue
    incr spares
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      set tied [expr {$net ne "NULL" && [llength [lsearch -all -inline -glob [lmap term [$net getITerms] { [[$term getInst] getMaster] getName }] TIELO*]] == 1}]
      if {!$tied} { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  set others [expr {$cells_area - $spare_area}]
  set share [expr {$others > 0 ? 100.0 * $spare_area / $others : 0}]
  set detail [format "%d spare cells, %.1f um2, %.2f%% of the other cells" $spares $spare_area $share]
  if {!$is_tile} { append detail [format ", %.2f points of the spine's utilization" [expr {100 * $spare_area / [spine_area]}]] }
  if {[llength $loose]} { append detail ", untied: [lrange $loose 0 3]" }
  verdict spare_cells [expr {$share >= 0.8 && $share <= 1.5 && ![llength $loose]}] $detail
}

# ---------------------------------------------------------------- macros
set bad {}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 R180 MX MY}} { lappend bad "[$inst getName] $orientation" }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$inst getName] outside the die"
  }
}
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? $bad : "[llength $macros] macros in R0, R180, MX or MY"}]

if {!$is_tile} {
  set bad {}
  foreach inst $tiles {
    set box [$inst getBBox]
    # The mirrored row stands 0.024 um above the grid, which keeps its M4 side pins on the top's tracks.
    set offset [expr {[$inst getOrient] eq "MX" ? 0.024 : 0.0}]
    set row_ok [expr {([um [expr {[$box yMin] - [$die yMin]}]] < 0.1 && [$inst getOrient] eq "MX") || ([$inst getOrient] eq "R0" && [$box yMin] > [$die yMin])}]
    set grid_ok [expr {abs(fmod([um [$box xMin]] + 1e-6, 2.88)) < 1e-3 && abs(fmod([um [$box yMin]] - $offset + 1e-6, 0.96)) < 1e-3}]
    if {!$row_ok || !$grid_ok} { lappend bad [$inst getName] }
  }
  set upper [llength [lsearch -all [lmap inst $tiles { $inst getOrient }] R0]]
  verdict tile_rows [expr {[llength $tiles] == 16 && $upper == 8 && ![llength $bad]}] "[llength $tiles] tiles, upper row R0, lower row MX, on the 2.88 x 0.96 um grid (lower row 0.024 um up) [join $bad]"

  set gaps {}
  foreach orientation {R0 MX} {
    set boxes [lsort -integer -index 0 [lmap inst $tiles { expr {[$inst getOrient] eq $orientation ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]} }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lappend gaps [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
    }
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  verdict tile_channels [expr {[llength $gaps] && $widest <= 10.0 && [tcl::mathfunc::min {*}$gaps] >= 0}] "widest channel $widest um, at most 10 um"
}

# ---------------------------------------------------------------- keep-outs
# No row and no standard cell within 0.5 um of a macro.
set keep [ord::microns_to_dbu 0.5]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $keep}]; set y0 [expr {[$box yMin] - $keep}]
  set x1 [expr {[$box xMax] + $keep}]; set y1 [expr {[$box yMax] + $keep}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} { lappend bad "[$row getName] at [$inst getName]" }
  }
}
verdict keep_outs [expr {![llength $bad]}] [expr {[llength $bad] ? [lrange $bad 0 3] : "no row within 0.5 um of a macro"}]

# ---------------------------------------------------------------- pins
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {none none 0 0} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [expr {$y <= [$die yMin] + 100 ? "south" : $y >= [$die yMax] - 100 ? "north" : $x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" : "inside"}]
  list $edge [[$box getTechLayer] getDirection] [um $x] [um $y]
}
set bad {}
set width [um [$die dx]]
set height [um [$die dy]]
if {$is_tile} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    lassign [pin_place $name] edge direction x y
    if {[string match west_* $name]} { set want west } elseif {[string match east_* $name]} { set want east } else { set want south }
    set layer_ok [expr {$want eq "south" ? $direction eq "VERTICAL" : $direction eq "HORIZONTAL"}]
    set near_ok [expr {$want eq "south" || $y < 0.3 * $height}]
    if {$name in {core_clk core_rst_n}} { set near_ok [expr {abs($x - $width / 2) < 0.05 * $width}] }
    if {$edge ne $want || !$layer_ok || !$near_ok} { lappend bad "$name $edge $direction [format %.2f/%.2f $x $y]" }
  }
} else {
  # Ports may use the end columns over the height of their rows, which is the
  # spine and the SRAMs beside it, but not the blocked parts above and below.
  set rows_low  [um [$die yMax]]
  set rows_high 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows_low  [expr {min($rows_low, [um [$box yMin]])}]
    set rows_high [expr {max($rows_high, [um [$box yMax]])}]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    lassign [pin_place $name] edge direction x y
    set want [expr {[string match m_axis_w_* $name] || [string match scan_out* $name] ? "east" : "west"}]
    if {$edge ne $want || $direction ne "HORIZONTAL" || $y < $rows_low || $y > $rows_high} { lappend bad "$name $edge [format %.2f $y]" }
  }
}
verdict pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] ports: [lrange $bad 0 4]" : "[llength [$block getBTerms]] ports on their edges and layers"}]

# ---------------------------------------------------------------- routing layers
set top_layer [expr {$is_tile ? "M6" : "M9"}]
set limit [[[ord::get_db] getTech] findLayer $top_layer]
set bad {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$limit getRoutingLevel]} { lappend bad "[$net getName] [$layer getName]" }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set signal_top [expr {$is_tile ? 6 : 7}]
      if {[$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $signal_top} { lappend bad "[$bterm getName] [$layer getName]" }
    }
  }
}
set script [read [set channel [open [file dirname [info script]]/../flow/$level/place.tcl]]]
close $channel
set signal_layers [expr {$is_tile ? "M2-M6" : "M2-M7"}]
set setting_ok [regexp "set_routing_layers -signal $signal_layers " $script]
verdict routing_layers [expr {![llength $bad] && $setting_ok}] \
  [expr {[llength $bad] ? [lrange [lsort -unique $bad] 0 3] : "grid up to $top_layer, signals $signal_layers in the flow ([expr {$setting_ok ? "set" : "not set"}])"}]

# ---------------------------------------------------------------- scan
set scan_en [[$block findBTerm scan_en] getNet]
# Through the buffers and inverter pairs of its tree, with an even count of inversions.
proc driven_by_scan_en {net} {
  global scan_en
  set inversions 0
  for {set hops 0} {$hops < 32} {incr hops} {
    if {$net eq $scan_en} { return [expr {$inversions % 2 == 0}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^INV} $master]} { incr inversions } elseif {![regexp {^(BUF|HB)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set plain {}
set loose {}
set flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name]} { lappend plain [$inst getName] }
  # Spare flops stay out of the chains until a change brings them into use.
  if {([string match SDFH* $name] || [string match ICG* $name]) && ![string match spare_* [$inst getName]]} {
    incr flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![driven_by_scan_en $net]} { lappend loose [$inst getName] }
  }
}
verdict scan_swap [expr {![llength $plain]}] [expr {[llength $plain] ? "[llength $plain] flops without scan: [lrange $plain 0 3]" : "no DFFHQN left"}]
verdict scan_enable [expr {$flops && ![llength $loose]}] [expr {[llength $loose] ? "[llength $loose] SE pins off scan_en: [lrange $loose 0 3]" : "$flops scan flops and clock gates on scan_en"}]

set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
verdict slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells, at most 25%%" $share $cells]

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
