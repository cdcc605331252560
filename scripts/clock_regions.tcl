# ============================================================================
# clock_regions.tcl : core clock insertion and skew by region and unit
# ============================================================================

source [file dirname [info script]]/../flow/lib.tcl

read_views 0
read_db $::env(CLOCK_DB)
read_constraints_after_tree
if {[info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) ne "extract"} {
  estimate_parasitics -$::env(CLOCK_ESTIMATE)
} else {
  extract_timing_parasitics $platform/rcx_patterns.rules
}
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]

# ---------------------------------------------------------------- regions
# Fifths of the die along the spine: the end columns with the SRAMs lie in
# the outer fifths together with the outermost tile columns.
set region_names {west west_middle centre east_middle east}
proc region_of {x} {
  global die_width region_names
  lindex $region_names [expr {min(4, int(5.0 * $x / $die_width))}]
}

# Registers by their unit, the name ahead of the first dot (two for the halves)
proc unit_of {name} {
  set parts [split $name .]
  if {[string match g_half* [lindex $parts 0]]} { return [join [lrange $parts 0 1] .] }
  expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}
}

# The tile's own insertion delay, from its view at the middle of the slew table
proc tile_inside {corner} {
  set tag [dict get {slow ss fast ff typical tt} $corner]
  set view [open $::env(TILE_VIEWS)/gavotte_tile_$tag.lib]
  regexp {max_clock_tree_path;\s*cell_rise[^\{]*\{\s*values\("([^"]+)"} [read $view] -> table
  close $view
  set table [split $table ,]
  lindex $table [expr {[llength $table] / 2}]
}

# ---------------------------------------------------------------- arrivals
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "fakeram_256x128"} continue
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend sinks [list $pin $name $master [region_of [ord::dbu_to_microns $x]]]
}

set report [open $::env(CLOCK_OUT) w]
puts $report "core_clk clock arrival at register clock pins (ps), midway between early and late"
puts $report "database $::env(CLOCK_DB)"
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  set inside [tile_inside $corner]
  set by_region {}
  set by_unit {}
  foreach sink $sinks {
    lassign $sink pin name master region
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    if {[llength $scene]} {
      with_output_to_variable text { report_arrival {*}$scene -digits 3 $pin }
      if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set arrival [expr {($early + $late) / 2}]
      }
    }
    if {$master eq "gavotte_tile"} {
      set arrival [expr {$arrival + $inside}]
      set unit tiles
    } else {
      set unit [unit_of $name]
    }
    dict lappend by_region $region $arrival
    dict lappend by_unit $unit $arrival
  }
  foreach {title groups order} [list region $by_region $region_names unit $by_unit [lsort [dict keys $by_unit]]] {
    puts $report ""
    puts $report "corner $corner, by $title (tiles: pin arrival plus [format %.1f $inside] ps inside)"
    puts $report [format "%-28s %6s %8s %8s %8s %8s" $title sinks min mean max skew]
    set all {}
    foreach key $order {
      if {![dict exists $groups $key]} continue
      set values [dict get $groups $key]
      lappend all {*}$values
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    puts $report [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" all [llength $all] $low \
      [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $high [expr {$high - $low}]]
  }
}

# ---------------------------------------------------------------- port registers
# Registers that take an input port or drive an output port, against the
# mean arrival of every register of the clock, which the port budgets
# count from.
set ports {}
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell ne ""} { dict set ports [get_full_name $cell] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne ""} { dict set ports [get_full_name $cell] 1 }
}
puts $report ""
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s %-s" clock corner ports mean low high offset worst]
foreach clock {core_clk axil_clk} {
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    set mean [mean_clock_arrival $clock $corner]
    set low Inf
    set high -Inf
    set worst ""
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $ports $name]} continue
      with_output_to_variable text { report_arrival {*}$scene -digits 3 $pin }
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} continue
      set offset [expr {($early + $late) / 2 - $mean}]
      incr count
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) >= max(abs($low), abs($high))} { set worst $name }
    }
    if {!$count} continue
    puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f %s" $clock $corner $count $mean $low $high \
      [expr {max(abs($low), abs($high))}] $worst]
  }
}

# ---------------------------------------------------------------- tree
# Buffers of the tree and its leaf nets, with their sinks by region of the
# leaf's driver
set buffers 0
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]] && ![string match clock_trunk* [$net getName]]} continue
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} { incr registers }
  }
  if {$registers && $driver ne ""} {
    lassign [$driver getLocation] x y
    dict lappend leaves [region_of [ord::dbu_to_microns $x]] $registers
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match clock_trunk_* [$inst getName]]} { incr buffers }
}
puts $report ""
puts $report "clock buffers $buffers"
puts $report [format "%-12s %6s %6s %6s %6s" region leaves sinks mean max]
foreach region $region_names {
  if {![dict exists $leaves $region]} continue
  set counts [dict get $leaves $region]
  set total [tcl::mathop::+ {*}$counts]
  puts $report [format "%-12s %6d %6d %6.1f %6d" $region [llength $counts] $total \
    [expr {double($total) / [llength $counts]}] [tcl::mathfunc::max {*}$counts]]
}
close $report
puts [read [set channel [open $::env(CLOCK_OUT)]]]
close $channel
