# ============================================================================
# metal_eco.tcl : metal-only netlist change on spare cells
# ============================================================================
# The change file holds one edit a line, # starts a comment:
#
#   connect INST/PIN NET            move a pin to a net, which is made if new
#   use LABEL KIND PIN=NET ...      wire a free spare of that kind
#   use LABEL KIND PIN=NET ... at=SPARE      wire that spare, free and of KIND
#
# A spare flop's clock pin takes PIN=leaf:PORT, the leaf net of that clock
# port's tree with the register sink nearest to the chosen spare. The tree
# is followed through buffers only, so a gated branch is never taken.
#
# connect lines are applied first. A use line takes the free spare of KIND
# (INVx2, NAND2x1, ..., the cell without its _ASAP7_75t_R) nearest the
# centroid of the pins already on its nets, within ECO_REACH um. The spare
# keeps its name, so that the frozen check sees no cell removed or added;
# LABEL names it in the summary only. Its inputs that the line leaves out
# stay on their tie.

source [file dirname [info script]]/../flow/lib.tcl

set reach [expr {[info exists ::env(ECO_REACH)] ? $::env(ECO_REACH) : 40.0}]
file mkdir $build
read_views 0
read_db $::env(ECO_FROM)
set block [ord::get_db_block]
set db    [ord::get_db]

proc refuse {message} { error "metal_eco: refused: $message" }

# ---------------------------------------------------------------- change file
set connects {}
set uses {}
set channel [open $::env(ECO_CHANGE)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    connect {
      if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
        error "metal_eco: line $number: connect INST/PIN NET"
      }
      lappend connects [list $number $inst $pin [lindex $words 2]]
    }
    use {
      if {[llength $words] < 4} { error "metal_eco: line $number: use LABEL KIND PIN=NET ..." }
      set pins {}
      set named ""
      foreach word [lrange $words 3 end] {
        if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} { error "metal_eco: line $number: $word is not PIN=NET" }
        if {$pin eq "at"} { set named $net; continue }
        dict set pins $pin $net
      }
      lappend uses [list $number [lindex $words 1] [lindex $words 2] $pins $named]
    }
    add - insert - create - buffer - resize - swap - size - move - place {
      refuse "line $number asks to [lindex $words 0] a cell, which changes the base layers"
    }
    default { error "metal_eco: line $number: unknown edit [lindex $words 0]" }
  }
}
close $channel

# ---------------------------------------------------------------- checks
# Every edit is checked before the first one is made, so that a refused
# change leaves nothing behind.
proc is_spare {inst} { string match spare_* [$inst getName] }

proc find_pin {inst_name pin where} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { refuse "$where: no cell $inst_name; a new cell is not a metal-only change" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} { error "metal_eco: $where: $inst_name has no signal pin $pin" }
  return $iterm
}

# A net takes one driver: an output may only join a net that has none left.
set drivers {}
proc driven {name} {
  global block drivers
  if {[dict exists $drivers $name]} { return 1 }
  set net [$block findNet $name]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return 1 } }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return 1 } }
  return 0
}

foreach edit $connects {
  lassign $edit number inst pin net
  set iterm [find_pin $inst $pin "line $number"]
  if {[is_spare [$iterm getInst]]} { refuse "line $number: spare pins are wired by use lines" }
  if {[[$iterm getInst] isDoNotTouch]} { refuse "line $number: $inst is dont_touch" }
  if {[$iterm isOutputSignal]} {
    if {[driven $net]} { error "metal_eco: line $number: $net has a driver already" }
    dict set drivers $net $inst/$pin
  }
}

# Free spares by kind: output open, every input open or on a spare tie.
proc on_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match spare_tie_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}

set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> kind] || $kind eq "tie"} continue
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] || ![on_tie $net]} { set open 0 }
  }
  if {$open} { dict lappend free $kind $inst }
}

proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] }

# Pins that a net will hold once the connect lines are made, spares aside
proc net_points {name} {
  global block connects
  set points {}
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[is_spare [$iterm getInst]]} continue
      set moved 0
      foreach edit $connects {
        lassign $edit number inst pin target
        if {[$iterm getInst] eq [$block findInst $inst] && [[$iterm getMTerm] getName] eq $pin && $target ne $name} { set moved 1 }
      }
      if {!$moved} { lappend points [centre [$iterm getBBox]] }
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { lappend points [centre [$pin getBBox]] }
    }
  }
  foreach edit $connects {
    lassign $edit number inst pin target
    if {$target eq $name} { lappend points [centre [[find_pin $inst $pin "line $number"] getBBox]] }
  }
  return $points
}

# A net that only spares hold is placed by the spares chosen before, so a
# use line that builds on another follows it.
set chosen {}
set spare_points {}
foreach edit $uses {
  lassign $edit number label kind pins named
  if {![dict exists $free $kind]} {
    refuse "line $number: no spare $kind in this level; $label needs a new cell"
  }
  set master [$db findMaster ${kind}_ASAP7_75t_R]
  set points {}
  dict for {pin net} $pins {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} { error "metal_eco: line $number: $kind has no signal pin $pin" }
    if {[string match leaf:* $net]} {
      if {[$block findBTerm [string range $net 5 end]] eq "NULL"} { error "metal_eco: line $number: no clock port [string range $net 5 end]" }
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[driven $net]} { error "metal_eco: line $number: $net has a driver already" }
      dict set drivers $net $label/$pin
    }
    lappend points {*}[net_points $net]
    if {[dict exists $spare_points $net]} { lappend points {*}[dict get $spare_points $net] }
  }
  if {![llength $points]} { error "metal_eco: line $number: no pin on the nets of $label to place it by" }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]

  # Distance along the wires, from the centroid to the spare's centre
  set best ""
  set gap Inf
  foreach inst [dict get $free $kind] {
    if {$inst in [dict values $chosen]} continue
    if {$named ne "" && [$inst getName] ne $named} continue
    lassign [centre [$inst getBBox]] sx sy
    set distance [ord::dbu_to_microns [expr {round(abs($sx - $x) + abs($sy - $y))}]]
    if {$distance < $gap} { set gap $distance; set best $inst }
  }
  set where [format "(%.1f, %.1f) um" [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
  if {$best eq "" && $named ne ""} { refuse "line $number: $named is not a free spare $kind" }
  if {$best eq ""} { refuse "line $number: every spare $kind is taken; $label needs a new cell" }
  if {$gap > $reach} {
    refuse [format "line %d: the nearest free spare %s, %s, is %.1f um from the pins of %s at %s, beyond %.1f um" \
      $number $kind [$best getName] $gap $label $where $reach]
  }
  dict set chosen $label $best
  dict set kinds $label $kind
  dict for {pin net} $pins { dict lappend spare_points $net [centre [$best getBBox]] }
  dict set distances $label $gap
  dict set centroids $label $where
  puts [format "metal_eco: %s takes %s, %.1f um from the centroid of its pins at %s" $label [$best getName] $gap $where]
}

# ---------------------------------------------------------------- clock leaves
# Leaf nets of a clock port: nets of its buffer tree that reach a register's
# clock pin, each with the places of those pins.
proc clock_leaves {port} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_spare $inst]} {
        lappend sinks [centre [$iterm getBBox]]
      }
    }
    if {[llength $sinks]} { dict set leaves [$net getName] $sinks }
  }
  return $leaves
}

set leaf_of {}
foreach edit $uses {
  lassign $edit number label kind pins
  dict for {pin net} $pins {
    if {![string match leaf:* $net]} continue
    lassign [centre [[dict get $chosen $label] getBBox]] sx sy
    set best ""
    set gap Inf
    dict for {leaf sinks} [clock_leaves [string range $net 5 end]] {
      foreach sink $sinks {
        set distance [ord::dbu_to_microns [expr {round(abs([lindex $sink 0] - $sx) + abs([lindex $sink 1] - $sy))}]]
        if {$distance < $gap} { set gap $distance; set best $leaf }
      }
    }
    if {$best eq ""} { error "metal_eco: line $number: the tree of [string range $net 5 end] has no leaf" }
    dict set leaf_of $label,$pin $best
    puts [format "metal_eco: %s/%s takes leaf %s, whose nearest register is %.1f um away" $label $pin $best $gap]
  }
}

# ---------------------------------------------------------------- before
# The released layout is timed on extracted wires before any edit, also on
# the paths through the pins that the connect lines move.
proc moved_pins {} {
  global connects
  lmap edit $connects { get_pins [lindex $edit 1]/[lindex $edit 2] }
}
proc through_slacks {} {
  global corners
  set slacks {}
  if {![llength [moved_pins]]} { return $slacks }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach delay {max min} {
      set paths [find_timing_paths -through [moved_pins] -path_delay $delay {*}$scene]
      dict set slacks ${corner}_[dict get {max setup min hold} $delay] \
        [expr {[llength $paths] ? [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] : "none"}]
    }
  }
  return $slacks
}

read_constraints_after_tree
extract_timing_parasitics $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
report_stage eco_before
set through_before [through_slacks]
unset_case_analysis [get_ports scan_en]

proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}
proc total_wire_length {} {
  set total 0
  foreach net [[ord::get_db_block] getNets] { incr total [wire_length $net] }
  return $total
}
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $cells
}
set cells_before [base_layers]
set total_before [total_wire_length]

# ---------------------------------------------------------------- edits
# The layers of the level's own route stage: the tile stops at M6, below
# the top's grid on M7.
set top_layer [expr {$::env(LEVEL) eq "gavotte_tile" ? "M6" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] $net }
}
proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

foreach edit $connects {
  lassign $edit number inst pin name
  set iterm [find_pin $inst $pin "line $number"]
  touch [$iterm getNet]
  $iterm disconnect
  set net [net_named $name]
  # A cell taken out of use is tied off on a spare tie, whose net is held.
  if {[string match spare_tie_* $name]} { $net setDoNotTouch 0 }
  $iterm connect $net
  touch $net
  puts "metal_eco: $inst/$pin to $name"
}

foreach edit $uses {
  lassign $edit number label kind pins
  set spare [dict get $chosen $label]
  $spare setDoNotTouch 0
  dict for {pin name} $pins {
    if {[dict exists $leaf_of $label,$pin]} { set name [dict get $leaf_of $label,$pin] }
    set iterm [$spare findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      touch $tie
      $iterm disconnect
    }
    set net [net_named $name]
    $iterm connect $net
    touch $net
    puts "metal_eco: [$spare getName]/$pin to $name"
  }
}

# Every touched net loses its old wires and is routed again whole.
set length_before {}
dict for {name net} $touched {
  dict set length_before $name [wire_length $net]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# ---------------------------------------------------------------- detailed route
# Antennas are cured by metal bridges alone: a diode or repeater would be a
# new cell in the base layers.
route_with_antenna_bridges -output_drc $build/route_drc.rpt -verbose 1
set markers [finish_detailed_route]
set antennas [check_antennas -report_file $build/final_antenna.rpt]
set wiring [count_wiring_faults]

set cells_after [base_layers]
if {$cells_after ne $cells_before} {
  set changed [llength [lmap a $cells_after b $cells_before { expr {$a eq $b ? [continue] : $a} }]]
  error "metal_eco: the route changed $changed cells of the base layers; nothing is written"
}

# ---------------------------------------------------------------- outputs
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

extract_timing_parasitics $platform/rcx_patterns.rules
set_case_analysis 0 [get_ports scan_en]
report_stage final
set through_after [through_slacks]

# Each spare put to use, through its output, and a flop also at its data
# pin, at both corners
proc slack_of {paths} {
  expr {[llength $paths] ? [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]] : "none"}
}
set spare_slacks {}
dict for {label spare} $chosen {
  set name [$spare getName]
  set output [lindex [lmap iterm [$spare getITerms] { expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]} }] 0]
  set figures {}
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach delay {max min} {
      lappend figures [slack_of [find_timing_paths -through [get_pins $name/$output] -path_delay $delay {*}$scene]]
      if {[[$spare getMaster] isSequential]} {
        lappend figures [slack_of [find_timing_paths -to [get_pins $name/D] -path_delay $delay {*}$scene]]
      }
    }
  }
  dict set spare_slacks $label $figures
}
if {[llength [moved_pins]]} {
  report_checks -through [moved_pins] -path_delay max -format full_clock_expanded -digits 1 > $build/eco_paths.rpt
  report_checks -through [moved_pins] -path_delay min -digits 1 >> $build/eco_paths.rpt
}

set summary [open $build/eco_summary.txt w]
puts $summary "# eco_summary.txt : metal-only change [file tail $::env(ECO_CHANGE)] on [file normalize $::env(ECO_FROM)]"
dict for {label spare} $chosen {
  lassign [centre [$spare getBBox]] sx sy
  puts $summary [format "%-22s %s %s at (%.1f, %.1f) um, %.1f um from the centroid %s" use $label [$spare getName] \
    [ord::dbu_to_microns [expr {round($sx)}]] [ord::dbu_to_microns [expr {round($sy)}]] \
    [dict get $distances $label] [dict get $centroids $label]]
}
set used {}
dict for {label kind} $kinds { dict incr used $kind }
dict for {kind spares} $free {
  puts $summary [format "%-22s %-10s %3d used %3d left" spares $kind \
    [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}] \
    [expr {[llength $spares] - ([dict exists $used $kind] ? [dict get $used $kind] : 0)}]]
}
dict for {key leaf} $leaf_of {
  puts $summary [format "%-22s %s %s" clock_leaf $key $leaf]
}
puts $summary [format "%-22s %10s %10s" net before_um after_um]
set added 0
dict for {name net} $touched {
  set before [dict get $length_before $name]
  set after  [wire_length $net]
  incr added [expr {$after - $before}]
  puts $summary [format "%-22s %10.2f %10.2f" $name [ord::dbu_to_microns $before] [ord::dbu_to_microns $after]]
}
set total_after [total_wire_length]
puts $summary [format "%-22s %10d" nets_touched [dict size $touched]]
puts $summary [format "%-22s %10.2f um" touched_wire_change [ord::dbu_to_microns $added]]
puts $summary [format "%-22s %10.2f um" total_wire_before [ord::dbu_to_microns $total_before]]
puts $summary [format "%-22s %10.2f um" total_wire_after [ord::dbu_to_microns $total_after]]
puts $summary [format "%-22s %10d" router_violations $markers]
puts $summary [format "%-22s %10d" antenna_violations $antennas]
puts $summary [format "%-22s %10d" wiring_faults $wiring]
puts $summary [format "%-22s %10s" base_layers unchanged]
dict for {figure before} $through_before {
  set after [dict get $through_after $figure]
  puts $summary [format "%-22s %10s %10s ps, through the moved pins" $figure \
    [expr {$before eq "none" ? $before : [format %.1f $before]}] [expr {$after eq "none" ? $after : [format %.1f $after]}]]
}
puts $summary [format "%-22s %s" spare_slacks "setup and hold in ps at [join $corners { and }], through the output (and to D for a flop)"]
dict for {label figures} $spare_slacks {
  puts $summary [format "%-22s %-22s %s" spare_slack $label $figures]
}
close $summary
puts [read [set channel [open $build/eco_summary.txt]]]
close $channel
