# ============================================================================
# spare_cells.tcl : spare gate and flop clusters for metal-only changes
# ============================================================================
# Sourced by a level's place.tcl after global placement, with spare_focus set
# to a pattern of the instances that changes most likely touch. The clusters
# are sized and placed as the specification's spare-cell plan states.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- cluster
# Two scan flops and sixteen gates share tie cells. ASAP7 has no two-input
# multiplexer, so AO22 with an inverter serves as one.
set spare_mix {
  SDFHx1 2  INVx2 2  BUFx2 1  NAND2x1 2  NOR2x1 2  AND2x2 1  OR2x2 1
  XOR2x1 1  AO22x1 2  AOI22x1 1  OAI21x1 1  AO21x1 1
}
set spare_share    0.01
set spare_tie_pins 12

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cluster_masters {}
set cluster_area 0.0
set cluster_pins 0
foreach {kind count} $spare_mix {
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "no master ${kind}_ASAP7_75t_R" }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cluster_masters $master
    set cluster_area [expr {$cluster_area + [master_area $master]}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} { incr cluster_pins }
    }
  }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set ties_per_cluster [expr {int(ceil(double($cluster_pins) / $spare_tie_pins))}]
set cluster_area [expr {$cluster_area + $ties_per_cluster * [master_area $tie_master]}]

# ---------------------------------------------------------------- count
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set clusters [expr {int(ceil($spare_share * $cell_area / $cluster_area))}]
set focus_clusters [expr {$clusters / 3}]
set grid_clusters  [expr {$clusters - $focus_clusters}]

# ---------------------------------------------------------------- free row space
# Taps, macros with their halos, placement blockages and regions stay clear.
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}

proc is_free {x0 y0 x1 y1} {
  global blocked
  foreach rect $blocked {
    lassign $rect bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

proc row_near {y} {
  global rows
  set best 0
  set gap Inf
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set distance [expr {abs([lindex $rows $index 0] - $y)}]
    if {$distance < $gap} { set gap $distance; set best $index }
  }
  return $best
}

# ---------------------------------------------------------------- placing
# A cluster fills two neighbouring rows side by side, starting at the site
# nearest its point and stepping outwards until both halves are free.
set spare_count 0
set tie_count 0
proc place_cluster {x y} {
  global block rows cluster_masters ties_per_cluster tie_master spare_tie_pins spare_count tie_count
  set masters [concat [lrepeat $ties_per_cluster $tie_master] $cluster_masters]
  set half_width 0
  foreach master $masters { incr half_width [$master getWidth] }
  set half_width [expr {$half_width / 2}]
  set halves [list {} {}]
  set used 0
  foreach master $masters {
    set side [expr {$used < $half_width ? 0 : 1}]
    lset halves $side [concat [lindex $halves $side] $master]
    incr used [$master getWidth]
  }
  set first [row_near $y]
  if {$first + 1 >= [llength $rows]} { incr first -1 }
  foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
    set index [expr {$first + 2 * $shift}]
    if {$index < 0 || $index + 1 >= [llength $rows]} continue
    set pair [list [lindex $rows $index 1] [lindex $rows $index+1 1]]
    set site [[[lindex $pair 0] getSite] getWidth]
    for {set step 0} {$step < 400} {incr step} {
      foreach direction {1 -1} {
        set placed [try_cluster $pair $halves [expr {$x + $direction * $step * $site}]]
        if {$placed} { return 1 }
      }
    }
  }
  return 0
}

proc try_cluster {pair halves x} {
  global block blocked tie_master spare_tie_pins spare_count tie_count
  set spots {}
  foreach row $pair cells $halves {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set width 0
    foreach master $cells { incr width [$master getWidth] }
    if {$left < [$box xMin] || $left + $width > [$box xMax]} { return 0 }
    if {![is_free $left [$box yMin] [expr {$left + $width}] [$box yMax]]} { return 0 }
    lappend spots [list $row $left $cells]
  }
  set ties {}
  set gates {}
  foreach spot $spots {
    lassign $spot row left cells
    set box [$row getBBox]
    foreach master $cells {
      if {$master eq $tie_master} {
        set name spare_tie_$tie_count
        incr tie_count
      } else {
        set name spare_[string map {_ASAP7_75t_R ""} [$master getName]]_$spare_count
        incr spare_count
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus FIRM
      if {$master eq $tie_master} { lappend ties $inst } else { lappend gates $inst }
      incr left [$master getWidth]
    }
    lappend blocked [list [lindex $spot 1] [$box yMin] $left [$box yMax]]
  }

  # Every signal input of the cluster on a tie, at most spare_tie_pins a tie
  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_low]
    [$tie findITerm L] connect $net
    lappend nets $net
  }
  set pin 0
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
      $iterm connect [lindex $nets [expr {$pin / $spare_tie_pins}]]
      incr pin
    }
  }

  # Repair and buffer removal must leave the cluster as it is
  foreach inst [concat $ties $gates] { $inst setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }
  return 1
}

# ---------------------------------------------------------------- grid
# The band is the rectangle of rows that span the core: the whole tile, or
# the top's spine. Grid points sit at the centres of equal cells of it.
set core [$block getCoreArea]
set band_rows [lmap item $rows { expr {[[[lindex $item 1] getBBox] dx] >= 0.9 * [$core dx] ? [lindex $item 1] : [continue]} }]
if {![llength $band_rows]} { error "no row spans the core" }
set band_x0 [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] xMin }]]
set band_x1 [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] xMax }]]
set band_y0 [tcl::mathfunc::min {*}[lmap row $band_rows { [$row getBBox] yMin }]]
set band_y1 [tcl::mathfunc::max {*}[lmap row $band_rows { [$row getBBox] yMax }]]
set band_w [expr {double($band_x1 - $band_x0)}]
set band_h [expr {double($band_y1 - $band_y0)}]
# Of the two row counts nearest the band's shape, the one with fewer points
set grid_points Inf
set shape [expr {sqrt($grid_clusters * $band_h / $band_w)}]
foreach count [list [expr {max(1, int(floor($shape)))}] [expr {max(1, int(ceil($shape)))}]] {
  set columns [expr {int(ceil(double($grid_clusters) / $count))}]
  if {$columns * $count < $grid_points} {
    set grid_points [expr {$columns * $count}]
    set grid_y $count
    set grid_x $columns
  }
}
set points {}
for {set j 0} {$j < $grid_y} {incr j} {
  for {set i 0} {$i < $grid_x} {incr i} {
    lappend points [list [expr {round($band_x0 + ($i + 0.5) * $band_w / $grid_x)}] \
                         [expr {round($band_y0 + ($j + 0.5) * $band_h / $grid_y)}] grid]
  }
}

# ---------------------------------------------------------------- focus
# The remaining third stands among the logic that spare_focus names, at the
# medians of equal groups of it taken along the band.
set focus {}
foreach inst [$block getInsts] {
  if {[regexp $::spare_focus [$inst getName]]} {
    set box [$inst getBBox]
    lappend focus [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $focus] < $focus_clusters} { error "spare_focus matches [llength $focus] instances" }
set axis [expr {$band_w >= $band_h ? 0 : 1}]
set focus [lsort -integer -index $axis $focus]
set group_size [expr {double([llength $focus]) / max(1, $focus_clusters)}]
for {set group 0} {$group < $focus_clusters} {incr group} {
  set members [lrange $focus [expr {int($group * $group_size)}] [expr {int(($group + 1) * $group_size) - 1}]]
  set xs [lsort -integer [lmap item $members { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $members { lindex $item 1 }]]
  set middle [expr {[llength $members] / 2}]
  lappend points [list [lindex $xs $middle] [lindex $ys $middle] focus]
}

# ---------------------------------------------------------------- place and report
set missed 0
foreach point $points {
  lassign $point x y kind
  if {![place_cluster $x $y]} { incr missed }
}
if {$missed} { error "$missed spare clusters found no free rows" }

set kinds {}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set name [[$inst getMaster] getName]
  dict incr kinds $name
  set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
set report [open $build/spare_cells.txt w]
puts $report "# spare_cells.txt : spare cells by kind, written by flow/spare_cells.tcl"
puts $report [format "%-24s %8s %10s" cell count area_um2]
dict for {name count} $kinds {
  puts $report [format "%-24s %8d %10.2f" $name $count [expr {$count * [master_area [$db findMaster $name]]}]]
}
puts $report [format "%-24s %8d %10s" clusters [llength $points] "[expr {$grid_x * $grid_y}] grid, $focus_clusters focus"]
puts $report [format "%-24s %8s %10.2f" spare_area "" $spare_area]
puts $report [format "%-24s %8s %10.2f" cell_area_before "" $cell_area]
puts $report [format "%-24s %8s %10.2f %%" spare_share "" [expr {100 * $spare_area / $cell_area}]]
close $report
puts [format "spare cells: %d clusters, %.1f um2, %.2f%% of %.1f um2" [llength $points] $spare_area \
  [expr {100 * $spare_area / $cell_area}] $cell_area]
