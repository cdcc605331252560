# ============================================================================
# bcast_chains.tcl : tile fan-out nets rebuilt as chains along the spine
# ============================================================================
# Sourced by place.tcl after design repair. A net that fans out to the tiles
# of several columns is buffered as one chain along the spine, a buffer at
# each column driving its two tiles and the next buffer. Repair builds
# trees whose branches split beside the centre and run west or east side by
# side, one for each column, which crowded the cut at the centre's edge
# beyond its tracks (run r13).

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_buffer  [$db findMaster BUFx4_ASAP7_75t_R]
set chain_inverter [$db findMaster INVx2_ASAP7_75t_R]
# An inverter stands beside its driver. Where the driver is held in the
# spine's centre region, the inverter joins that region's group: outside it,
# legalization put the inverters of the west-going chains at the region's
# east edge, and each chain ran back across the region, which crowded the
# cut at that edge beyond its tracks (run r16).
set centre_group [$block findGroup spine_centre]

proc is_repeater {inst} {
  expr {![$inst isFixed] && ![$inst isDoNotTouch] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# Leaf loads of a net through its repeaters, each with its count of inversions
proc leaves {net parity repeaters_var} {
  upvar $repeaters_var repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend repeaters $inst
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set inverts [string match INV* [[$inst getMaster] getName]]
      lappend found {*}[leaves $output [expr {($parity + $inverts) % 2}] repeaters]
    } else {
      lappend found [list $iterm $parity]
    }
  }
  return $found
}

# ---------------------------------------------------------------- roots
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set driver [driver_of $net]
  if {$driver eq "" || [is_repeater [$driver getInst]]} continue
  set has_tile 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [[$inst getMaster] getName] eq "gavotte_tile"} { set has_tile 1; break }
  }
  if {$has_tile} { lappend roots $net }
}

# ---------------------------------------------------------------- chains
set chained 0
set removed 0
set added 0
foreach net $roots {
  set repeaters {}
  set loads [leaves $net 0 repeaters]
  set tile_loads [lmap item $loads { expr {[[[[lindex $item 0] getInst] getMaster] getName] eq "gavotte_tile" ? $item : [continue]} }]
  if {![llength $tile_loads]} continue
  if {[llength [lsort -unique [lmap item $tile_loads { lindex $item 1 }]]] != 1} continue
  if {[lsearch -glob [lmap item $tile_loads { [[lindex $item 0] getMTerm] getName }] *clk*] >= 0} continue
  set columns [lsort -unique [lmap item $tile_loads { [[[lindex $item 0] getInst] getBBox] xMin }]]
  if {[llength $columns] < 2 || [llength $loads] - [llength $tile_loads] > 4} continue

  # Old repeaters and their nets go
  set driver [driver_of $net]
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }

  # An inverter restores the polarity where the tiles took the complement
  set nets [list $net]
  set name [string map {\\ {} [ _ ] _ . _ / _ $ _} [$net getName]]
  set parity [lindex $tile_loads 0 1]
  set start $net
  foreach item $loads {
    lassign $item iterm load_parity
    if {$load_parity != 0 && [lindex $nets 1] eq ""} {
      set inverter [odb::dbInst_create $block $chain_inverter bcast_chain_${name}_inv]
      $inverter setLocation $driver_x $driver_y
      $inverter setPlacementStatus PLACED
      if {$centre_group ne "NULL"} { $centre_group addInst $inverter }
      [$inverter findITerm A] connect $net
      set inverted [odb::dbNet_create $block bcast_chain_${name}_inv_out]
      [$inverter findITerm Y] connect $inverted
      lappend nets $inverted
      incr added
    }
  }
  if {$parity} { set start [lindex $nets 1] }
  foreach item $loads {
    lassign $item iterm load_parity
    if {[[[$iterm getInst] getMaster] getName] eq "gavotte_tile"} continue
    $iterm connect [lindex $nets $load_parity]
  }

  # One buffer a column, nearest the driver first
  set order [lsort -real -index 0 [lmap column $columns { list [expr {abs($column - $driver_x)}] $column }]]
  set previous $start
  set index 0
  foreach entry $order {
    set column [lindex $entry 1]
    set pins [lmap item $tile_loads { expr {[[[[lindex $item 0] getInst] getBBox] xMin] == $column ? [lindex $item 0] : [continue]} }]
    set xs {}
    set ys {}
    foreach iterm $pins { lassign [$iterm getAvgXY] found x y; lappend xs $x; lappend ys $y }
    set buffer [odb::dbInst_create $block $chain_buffer bcast_chain_${name}_$index]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set output [odb::dbNet_create $block bcast_chain_${name}_${index}_out]
    [$buffer findITerm Y] connect $output
    foreach iterm $pins { $iterm connect $output }
    set previous $output
    incr index
    incr added
  }
  incr chained
}
puts "bcast_chains: $chained nets chained, $removed repeaters removed, $added added"
