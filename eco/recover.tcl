# ============================================================================
# recover.tcl : leakage recovery by Vt swaps on a routed level
# ============================================================================

source [file dirname [info script]]/../flow/lib.tcl

if {$corners ne "slow fast"} { error "the recovery times the slow and fast corners together, not $corners" }
file mkdir $build
read_views 0
read_db $::env(RECOVER_FROM)

# ---------------------------------------------------------------- modes
# Both modes are timed in one session at both corners. The functional mode
# takes the corners of read_views and the shift mode gets scenes of its own,
# made ahead of the parasitics because later scenes get none. The SDC files
# are read behind them, since their port budgets count from the mean clock
# arrival, which the wires move by a few ps at the top.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [corner_libraries slow]
define_scene shift_fast -mode shift -liberty [corner_libraries fast]
source $platform/setRC.tcl

# The top reads the sign-off's own extraction of its closed layout, made
# apart from this session. The router's extraction gave its nets 16 % more
# capacitance (median) and its clock nets less, which read the closed top's
# setup 7 ps worse at SS and 11 ps better at FF than the sign-off did (run
# r17). A Vt swap leaves every wire as it was, so one file serves throughout.
if {[info exists ::env(RECOVER_SPEF)]} {
  read_spef $::env(RECOVER_SPEF)
} else {
  extract_timing_parasitics $platform/rcx_patterns.rules
}
run_hook $::env(LEVEL)_recover

set ::clock_tree_built 1
proc read_mode {mode} {
  set_mode $mode
  set file [file dirname $::env(SDC)]/$::env(LEVEL)_$mode.sdc
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} { error "a constraint of $file matches nothing: $line" }
  set_propagated_clock [all_clocks]
}
read_mode shift
read_mode func

# ---------------------------------------------------------------- floors
# A swap may take setup slack down to the margin and never below. Hold stays
# at or above its margin, or where it was if that was lower.
set setup_margin $::env(SETUP_MARGIN)
set hold_margin  $::env(HOLD_MARGIN)
set scenes {slow fast shift_slow shift_fast}
set before {}
foreach scene $scenes {
  set setup [worst_slack -max -scene $scene]
  set hold  [worst_slack -min -scene $scene]
  dict set before $scene [list $setup $hold]
  dict set floor $scene [list [expr {min($setup_margin, $setup)}] [expr {min($hold_margin, $hold)}]]
}

# Slew, load and fanout misses at both corners
proc electrical_misses {} {
  set counts {}
  foreach scene {slow fast} {
    set_scene $scene
    lappend counts [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
  }
  set_scene slow
  return [tcl::mathop::+ {*}$counts]
}
set electrical_before [electrical_misses]

# ---------------------------------------------------------------- candidates
# Clock tree cells stay, since a slower buffer or gate moves the latency of
# its whole branch. They are those that drive a clock net.
proc physical {name} { regexp {^(TAPCELL|FILLER|DECAP)} $name }
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Pins whose slack covers every path through the cell: all signal pins but
# the clock, so that a flop's D and Q both count.
proc timed_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects [timing_instance $inst]] {
    if {![get_property $pin is_clock]} { lappend pins $pin }
  }
  return $pins
}

proc worst_through {pins} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $worst} { set worst $value }
  }
  return $worst
}

# A hardened block's port paths keep their cells when KEEP_PORT_PATHS is 1:
# the level above was closed on the delays of this block's timing views, and
# a slower output path there cost the top 49 ps on the up path (run r09).
set port_cells {}
if {[info exists ::env(KEEP_PORT_PATHS)] && $::env(KEEP_PORT_PATHS)} {
  set clock_ports [get_ports [get_property [all_clocks] sources]]
  set data_inputs [lsearch -all -inline -not -exact [all_inputs] {*}$clock_ports]
  foreach cell [concat [get_fanin -to [all_outputs] -flat -only_cells] [get_fanout -from $data_inputs -flat -only_cells]] {
    dict set port_cells [sta::sta_to_db_inst $cell] 1
  }
}

set db [ord::get_db]
set limits [dict create clock_tree 0 dont_touch 0 no_twin 0 port_path 0]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [physical $name] || ![regexp {_ASAP7_75t_(SL|L)$} $name]} continue
  if {[drives_clock $inst]} { dict incr limits clock_tree; continue }
  if {[$inst isDoNotTouch]} { dict incr limits dont_touch; continue }
  if {[dict exists $port_cells $inst]} { dict incr limits port_path; continue }
  dict set candidates $inst [timed_pins $inst]
}

# ---------------------------------------------------------------- swaps
# SL to L saves about ten times what L to R does, so every SL cell gets its
# step before any L cell. Within a pass the cells with the most slack go
# first, and a step stays only if every path through the cell keeps the
# setup margin at the slow corner.
set_scene slow
set original {}
foreach {from to} {SL L L R} {
  set order {}
  dict for {inst pins} $candidates {
    if {[string match *_$from [[$inst getMaster] getName]]} { lappend order [list [worst_through $pins] $inst] }
  }
  dict set limits ${from}_below_margin 0
  dict set limits ${from}_at_margin 0
  foreach item [lsort -real -decreasing -index 0 $order] {
    lassign $item slack inst
    if {$slack < $setup_margin} { dict incr limits ${from}_below_margin; continue }
    set current [$inst getMaster]
    set next [$db findMaster [regsub {_[A-Z]+$} [$current getName] _$to]]
    if {$next eq "NULL"} { dict incr limits no_twin; continue }
    $inst swapMaster $next
    if {[worst_through [dict get $candidates $inst]] < $setup_margin} {
      $inst swapMaster $current
      dict incr limits ${from}_at_margin
      continue
    }
    if {![dict exists $original $inst]} { dict set original $inst $current }
  }
}
dict set limits final_check 0
puts "recover: [dict size $original] of [dict size $candidates] candidates swapped"

# ---------------------------------------------------------------- final check
# A swap also lightens its driver, which can speed up a neighbouring path.
# Each path that misses a floor in any scene has the swapped cells on it and
# on its nets put back, until none misses.
proc misses {} {
  global scenes floor
  set paths {}
  foreach scene $scenes {
    lassign [dict get $floor $scene] setup hold
    foreach {delay limit} [list max $setup min $hold] {
      set worst [worst_slack -$delay -scene $scene]
      # A miss under 1 fs, the resolution of the sign-off's figures, counts
      # as none. The top's worst path, whose slack set its floor, once read
      # 0.6 fs below it after the swaps with no swapped cell on its nets,
      # on the clock nets of its registers or on any net of its cells (run
      # r17); its cause was not found.
      if {$worst >= $limit - 0.001} continue
      puts [format "recover: %s %s worst %.1f ps, floor %.1f ps" $scene [dict get {max setup min hold} $delay] $worst $limit]
      lappend paths {*}[find_timing_paths -path_delay $delay -scene $scene -slack_max [expr {$limit - 0.001}] \
        -group_path_count 1000 -endpoint_path_count 1]
    }
  }
  return $paths
}

for {set round 1} {[llength [set paths [misses]]]} {incr round} {
  set undone 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set net [sta::sta_to_db_net [get_property [get_property $point pin] net]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $original $inst]} continue
        $inst swapMaster [dict get $original $inst]
        dict unset original $inst
        dict incr limits final_check
        incr undone
      }
    }
  }
  puts "recover: final check round $round, [llength $paths] paths miss, $undone swaps undone"
  if {!$undone} { error "[llength $paths] paths miss a floor with no swapped cell on them" }
}

# Higher-Vt cells drive slower edges, so slew, load and fanout limits are
# counted again. None has been missed on this design, so no undo is written
# for it.
set electrical_after [electrical_misses]
if {$electrical_after > $electrical_before} {
  error "slew, capacitance or fanout misses rose from $electrical_before to $electrical_after"
}

# ---------------------------------------------------------------- fillers
# Fillers and decaps take the flavour of the cells beside them, as the router
# stage placed them. A gap between two flavours keeps its own where it matches
# either side, else it takes the left one.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] $inst $name]
}
set refilled 0
dict for {y members} $rows {
  set members [lsort -integer -index 0 $members]
  set gap {}
  set left ""
  foreach member [concat $members {{{} {} END}}] {
    lassign $member x inst name
    if {[regexp {^(FILLER|DECAP)} $name]} { lappend gap $inst; continue }
    set right [expr {[regexp {^[A-Za-z0-9]+_ASAP7_75t_(\w+)$} $name -> flavour] && ![physical $name] ? $flavour : ""}]
    foreach filler $gap {
      regexp {^(.*_ASAP7_75t_)(\w+)$} [[$filler getMaster] getName] -> stem own
      set sides [lsearch -all -inline -not [list $left $right] {}]
      if {![llength $sides] || $own in $sides} continue
      set master [$db findMaster $stem[lindex $sides 0]]
      if {$master ne "NULL"} { $filler swapMaster $master; incr refilled }
    }
    set gap {}
    set left $right
  }
}

# ---------------------------------------------------------------- results
save_stage final

set summary [open $build/recover_summary.txt w]
foreach scene $scenes {
  lassign [dict get $before $scene] setup hold
  puts $summary [format "%-22s %10.1f ps" ${scene}_setup_before $setup]
  puts $summary [format "%-22s %10.1f ps" ${scene}_setup_after [worst_slack -max -scene $scene]]
  puts $summary [format "%-22s %10.1f ps" ${scene}_hold_before $hold]
  puts $summary [format "%-22s %10.1f ps" ${scene}_hold_after [worst_slack -min -scene $scene]]
}
puts $summary [format "%-22s %10.1f ps" setup_margin $setup_margin]
puts $summary [format "%-22s %10.1f ps" hold_margin $hold_margin]
puts $summary [format "%-22s %10d" candidates [dict size $candidates]]
set steps [dict create SL>L 0 SL>R 0 L>R 0]
dict for {inst start} $original {
  dict incr steps [regsub {.*_} [$start getName] {}]>[regsub {.*_} [[$inst getMaster] getName] {}]
}
dict for {step count} $steps { puts $summary [format "%-22s %10d" swapped_$step $count] }
dict for {reason count} $limits { puts $summary [format "%-22s %10d" left_$reason $count] }
puts $summary [format "%-22s %10d" fillers_reflavoured $refilled]
puts $summary [format "%-22s %10d" electrical_before $electrical_before]
puts $summary [format "%-22s %10d" electrical_after $electrical_after]
close $summary
puts [read [set channel [open $build/recover_summary.txt]]]
close $channel

set record [open $build/recover_swaps.tsv w]
puts $record "instance\tbefore\tafter"
dict for {inst start} $original {
  puts $record "[$inst getName]\t[$start getName]\t[[$inst getMaster] getName]"
}
close $record

set report $build/recover_timing.rpt
file delete $report
foreach scene $scenes {
  report_checks -path_delay max -scene $scene -group_path_count 3 -fields {slew cap} -digits 1 >> $report
  report_checks -path_delay min -scene $scene -group_path_count 3 -digits 1 >> $report
}
