# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, by odb
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- helpers
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders cells in vertical strips, up the first strip, down the next and so on.
proc serpentine {cells strip_um} {
  set strip [ord::microns_to_dbu $strip_um]
  set keyed [lmap inst $cells { lassign [centre $inst] x y; list [expr {$x / $strip}] $y $inst }]
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set order {}
  set column {}
  set current ""
  set up 0
  foreach item $keyed {
    if {[lindex $item 0] ne $current} {
      lappend order {*}[expr {$up ? $column : [lreverse $column]}]
      set current [lindex $item 0]
      set column {}
      set up [expr {!$up}]
    }
    lappend column [lindex $item 2]
  }
  lappend order {*}[expr {$up ? $column : [lreverse $column]}]
  return $order
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_[string map {/ _ . _ [ _ ] _} [$inst getName]]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Chains the flops from the net head on, each SI on the QN net of the one
# before, and returns the QN net of the last flop.
proc chain_flops {flops head} {
  set net $head
  foreach inst $flops {
    reconnect [$inst findITerm SI] $net
    set net [output_net $inst QN]
  }
  return $net
}

# The port keeps its output buffer, whose input moves from the tie cell to the chain.
proc drive_port {name net} {
  global block db
  set port [port_net $name]
  set driver ""
  foreach iterm [$port getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    reconnect $input $net
  } else {
    if {$driver ne ""} {
      set old $port
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_[regsub -all {\W} $name _]]
    set source [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    lassign [centre $source] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
  }
  # Tie cells left without loads go.
  if {[info exists old] && $old ne $port} {
    set loads [llength [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isOutputSignal }] 1]]
    if {!$loads} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
      }
      odb::dbNet_destroy $old
    }
  }
}

# Clock port behind a register, through buffers and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

set chains {}
set order  {}

# ---------------------------------------------------------------- tile
# Two chains, the west half of the flops and the east half, each running up
# one 5.4 um strip and down the next.
if {$::env(LEVEL) eq "gavotte_tile"} {
  set sorted [lsort -integer -index 0 [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]]
  set half [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  foreach chain {0 1} members $halves {
    set members [serpentine [lmap item $members { lindex $item 1 }] 5.4]
    drive_port scan_out\[$chain\] [chain_flops $members [port_net scan_in\[$chain\]]]
    lappend chains [list $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] 0]
    foreach inst $members { lappend order [list $chain [$inst getName]] }
  }
}

# ---------------------------------------------------------------- top
# Chain c runs from scan_in[c] through a share of the spine's core-domain
# flops, through tile c, whose two chains the RTL joins, and through the rest
# of its share to scan_out[c].
if {$::env(LEVEL) eq "gavotte"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gavotte_tile" && [regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set tiles [scan $index %d] $inst
    }
  }
  set core {}
  set axil {}
  foreach inst $flops {
    switch [clock_root $inst] {
      core_clk { lappend core $inst }
      axil_clk { lappend axil $inst }
      default  { error "scan stitch: [$inst getName] has no clock port behind it" }
    }
  }

  # The axil_clk segment goes on the chain of the tile nearest to it.
  set axil_chain -1
  if {[llength $axil]} {
    set xs [lmap inst $axil { lindex [centre $inst] 0 }]
    set ys [lmap inst $axil { lindex [centre $inst] 1 }]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest {}
    dict for {index inst} $tiles {
      lassign [centre $inst] x y
      lappend nearest [list [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $index]
    }
    set axil_chain [lindex [lsort -real -index 0 $nearest] 0 1]
  }

  # Each chain runs from west to east along a lane of its own: the core-domain
  # flops are split by height into sixteen lanes of equal count, the lower
  # eight for the lower row's chains and the upper eight for the upper row's.
  # A chain starts at the west end of its lane beside its scan_in pin, turns
  # into its tile where it passes the tile's scan_in pin, and ends on the
  # east end of its lane beside its scan_out pin, so that no chain crosses
  # the die on a single wire.
  if {[llength $core] < 32} { error "scan stitch: fewer than 32 core-domain flops in the spine" }
  set by_y [lmap item [lsort -integer -index 0 [lmap inst $core { list [lindex [centre $inst] 1] $inst }]] { lindex $item 1 }]
  set lane_chains {8 9 10 11 12 13 14 15 0 1 2 3 4 5 6 7}

  set total [expr {[llength $core] + [llength $axil]}]
  set quota {}
  foreach chain $lane_chains {
    set lane [llength $quota]
    set share [expr {($total * ($lane + 1)) / 16 - ($total * $lane) / 16}]
    if {$chain == $axil_chain} { set share [expr {max(1, $share - [llength $axil])}] }
    lappend quota $share
  }
  set spare [expr {[llength $core] - [tcl::mathop::+ {*}$quota]}]
  lset quota 0 [expr {[lindex $quota 0] + $spare}]

  set lanes {}
  set first 0
  foreach chain $lane_chains count $quota {
    set lane [lrange $by_y $first [expr {$first + $count - 1}]]
    incr first $count
    dict set lanes $chain [lmap item [lsort -integer -index 0 [lmap inst $lane { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
  }

  # Tile chain lengths from the tile's own stitch record
  set tile_record [file dirname $::env(TILE_VIEWS)]/scan_chains.txt
  set tile_flops {}
  set channel [open $tile_record]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(\d+)\s+scan_in\S*\s+scan_out\S*\s+(\d+)\s+(\d+)} $line -> chain count latches]} { lappend tile_flops $count }
  }
  close $channel
  if {[llength $tile_flops] != 2} { error "scan stitch: $tile_record does not give two tile chains" }

  for {set chain 0} {$chain < 16} {incr chain} {
    set head [port_net scan_in\[$chain\]]
    set latches 0
    set members {}

    # The axil_clk flops shift first and hand over through a latch that is open
    # while axil_clk is low, so the core-domain flop after it keeps a half
    # period of hold whatever the skew between the two trees.
    if {$chain == $axil_chain} {
      set members [serpentine $axil 5.4]
      set tail [chain_flops $members $head]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_latch]
      lassign [centre [lindex $members end]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [port_net axil_clk]
      [$latch findITerm D] connect $tail
      set head [odb::dbNet_create $block scan_lockup_q]
      [$latch findITerm Q] connect $head
      foreach inst $members { lappend order [list $chain [$inst getName]] }
      lappend order [list $chain scan_lockup_latch]
      set latches 1
    }

    # Flops west of the tile's scan_in pin come before the tile, the rest
    # after it. At least one flop follows the tile, so that scan_out leaves
    # a flop beside its pin.
    set tile [dict get $tiles $chain]
    set pin_box [[lindex [[[$tile getMaster] findMTerm scan_in\[0\]] getMPins] 0] getBBox]
    set tile_box [$tile getBBox]
    set tile_x [expr {[$tile getOrient] in {MY R180} ? [$tile_box xMax] - [$pin_box xMax] : [$tile_box xMin] + [$pin_box xMin]}]
    set lane [dict get $lanes $chain]
    set west {}
    set east {}
    foreach inst $lane { if {[lindex [centre $inst] 0] < $tile_x} { lappend west $inst } else { lappend east $inst } }
    if {![llength $east]} {
      set east [lrange $west end end]
      set west [lrange $west 0 end-1]
    }

    reconnect [$tile findITerm scan_in\[0\]] [chain_flops $west $head]
    foreach inst $west { lappend order [list $chain [$inst getName]] }
    lappend order [list $chain "[$tile getName] chain 0, [lindex $tile_flops 0] flops"]
    lappend order [list $chain "[$tile getName] chain 1, [lindex $tile_flops 1] flops"]

    set tile_out [$tile findITerm scan_out\[1\]]
    set link [odb::dbNet_create $block scan_tile_${chain}_out]
    reconnect $tile_out $link
    drive_port scan_out\[$chain\] [chain_flops $east $link]
    foreach inst $east { lappend order [list $chain [$inst getName]] }

    set count [expr {[llength $members] + [llength $lane] + [tcl::mathop::+ {*}$tile_flops]}]
    lappend chains [list $chain scan_in\[$chain\] scan_out\[$chain\] $count $latches]
  }
}

# ---------------------------------------------------------------- record
# SDFH has QN only, so every flop inverts: a chain of odd length shifts out
# the complement of what was shifted in.
set record [open $build/scan_chains.txt w]
puts $record "# scan_chains.txt : scan chains of $::env(LEVEL), written by flow/scan_stitch.tcl"
puts $record [format "%-6s %-12s %-13s %7s %8s %s" chain scan_in scan_out flops latches inverting]
foreach item $chains {
  lassign $item chain input output count latches
  puts $record [format "%-6s %-12s %-13s %7d %8d %s" $chain $input $output $count $latches [expr {$count % 2 ? "yes" : "no"}]]
}
close $record

set record [open $build/scan_chain_order.txt w]
puts $record "# scan_chain_order.txt : scan elements of $::env(LEVEL) from scan_in to scan_out, written by flow/scan_stitch.tcl"
foreach item $order { puts $record [join $item "  "] }
close $record
puts "scan stitch: [llength $chains] chains"
