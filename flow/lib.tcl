# ============================================================================
# lib.tcl : procedures shared by the layout scripts of both levels
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit views
# CORNERS names the corners of a stage: slow (SS 0.63 V 100 C), fast (FF),
# typical (TT) or several. A session with one corner loads it without
# defining corners, so that the views of a block come out with that corner
# alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]

proc corner_libraries {corner} {
  global platform
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  if {$::env(LEVEL) eq "gavotte"} {
    # The SRAM has one typical view, which serves every corner.
    lappend files $platform/lib/NLDM/fakeram_256x128.lib
    lappend files $::env(TILE_VIEWS)/gavotte_tile_[dict get {slow ss fast ff typical tt} $corner].lib
  }
  return $files
}

proc read_views {{with_lef 1}} {
  global platform corners
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    if {$::env(LEVEL) eq "gavotte"} {
      read_lef $platform/lef/fakeram_256x128.lef
      read_lef $::env(TILE_VIEWS)/gavotte_tile.lef
    }
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach file [corner_libraries $corner] { read_liberty -corner $corner $file }
    }
  } else {
    foreach file [corner_libraries $corners] { read_liberty $file }
  }
}

# Stages start from the database of the one before.
proc open_stage {previous} {
  global build
  read_views 0
  read_db $build/$previous.odb
}

proc save_stage {name} {
  global build
  write_db  $build/$name.odb
  write_def $build/$name.def
}

# ---------------------------------------------------------------- hooks
# Settings that only the router understands stand in $LAYOUT_HOOKS/NAME.tcl.
# A level without such settings has no file.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} { error "LAYOUT_HOOKS is not set" }
  set file $::env(LAYOUT_HOOKS)/$name.tcl
  if {[file exists $file]} { uplevel #0 [list source $file] }
}

# Steps that only the router has stand behind the procs of router_steps.tcl,
# which every layout script loads.
run_hook router_steps

# ---------------------------------------------------------------- timing setup
# The flow times with scan_en free, so that its net gets a buffer tree and the
# shift paths are repaired too. The modes' own SDC files hold it by case analysis.
proc read_constraints {} {
  global platform
  with_output_to_variable messages { read_sdc $::env(SDC) }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} { error "a constraint matches nothing: $line" }
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only in shift mode, at a tenth of the core clock, so its
  # setup paths are left out of repair at the functional period. Its hold
  # paths and its buffer tree stay.
  set_false_path -setup -from [get_ports scan_en]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Behind the tree the SDC is read again, so that the port budgets count from
# the mean clock arrival of the built tree.
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# ---------------------------------------------------------------- stage checks
# Endpoints named in allowed may stay unconstrained; every other one stops the stage.
proc check_constrained {{allowed {}}} {
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
  set others {}
  foreach line [split $messages "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set matched 0
    foreach pattern $allowed { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} { lappend others $name }
  }
  if {[llength $others] || ([string trim $messages] ne "" && ![llength $allowed])} {
    error "unconstrained endpoints:\n$messages"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]" }
}

# ---------------------------------------------------------------- pins
# Places ports in order along one edge, from a first position on, one per step.
proc place_pin_row {ports layer edge first step} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set along  $first
  foreach port $ports {
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $height] }
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Bits of the named buses in the order given, lowest bit first, each port once.
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
      if {$name ni $bits} { lappend bits $name }
    }
  }
  return $bits
}

# ---------------------------------------------------------------- reports
proc report_stage {name} {
  global build corners
  set report $build/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set summary [open $build/${name}_summary.txt w]
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    puts $summary [format "%-22s %10.1f ps" ${corner}_setup_wns [worst_slack -max {*}$scene]]
    puts $summary [format "%-22s %10.1f ps" ${corner}_setup_tns [total_negative_slack -max {*}$scene]]
    puts $summary [format "%-22s %10.1f ps" ${corner}_hold_wns  [worst_slack -min {*}$scene]]
    puts $summary [format "%-22s %10.1f ps" ${corner}_hold_tns  [total_negative_slack -min {*}$scene]]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {[string match *_SL $master]} { incr slvt }
  }
  puts $summary [format "%-22s %10d" instances [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "%-22s %10d" cells $cells]
  puts $summary [format "%-22s %10.1f %%" slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  close $summary
  puts [read [set channel [open $build/${name}_summary.txt]]]
  close $channel
}

# Start, end, slack and cells on the worst paths, for the owners of the RTL.
proc report_paths {name limit} {
  global build
  set record [open $build/${name}_paths.txt w]
  puts $record [format "%-10s %-6s %-60s %s" slack_ps depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      if {$cell ne "NULL" && $cell ni $cells} { lappend cells $cell }
    }
    set slack [get_property $path slack]
    set mark [expr {$slack < $limit ? "  misses" : ""}]
    puts $record [format "%-10.1f %-6d %-60s %s%s" $slack [expr {[llength $cells] - 1}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $mark]
  }
  close $record
}

# Insertion delay and skew of every clock at each corner.
proc report_clock_tree {name} {
  global build corners
  set report $build/${name}_tree.rpt
  with_output_to_variable text {
    foreach corner $corners {
      set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
      puts "corner $corner"
      report_clock_latency -digits 1 {*}$scene
      report_clock_skew -setup -digits 1 {*}$scene
      report_clock_skew -hold -digits 1 {*}$scene
    }
  }
  set channel [open $report w]
  puts $channel $text
  close $channel
  puts $text
}

# ---------------------------------------------------------------- routing
# Detailed routing starts only where the router judges the global routes
# routable and timing at global route is within reach: ROUTE_WNS_LIMIT (ps)
# bounds the setup slack at the slow corner. Overflow against the capacity
# less the layer adjustment is recorded too, since the router may leave some
# of it on edges that still have free tracks.
proc gate_detailed_route {name} {
  global build
  set overflow 0
  if {[file exists $build/global_route_congestion.rpt]} {
    set channel [open $build/global_route_congestion.rpt]
    foreach {-> tracks} [regexp -all -inline {congestion:(\d+)} [read $channel]] { incr overflow $tracks }
    close $channel
  }
  set routable [global_routes_routable $build/${name}_routability.rpt]
  set summary [open $build/${name}_summary.txt a]
  puts $summary [format "%-22s %10d" overflow_adjusted $overflow]
  puts $summary [format "%-22s %10s" routable [expr {$routable ? "yes" : "no"}]]
  close $summary
  if {!$routable} { error "the global routes do not route clean: no detailed route" }

  set limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -60}]
  set scene [expr {[llength $::corners] > 1 ? [list -corner slow] : {}}]
  set slack [worst_slack -max {*}$scene]
  if {$slack < $limit} {
    error [format "setup slack %.1f ps at global route is below %.1f ps: no detailed route" $slack $limit]
  }
}

# Setup and hold on extracted wires at both corners, then the router's own
# count of the markers that are left. options go to the routed repair.
proc finish_routed_stage {name hold_margin {setup_margin 0} {options {}}} {
  global build platform
  set before [hold_buffer_names]
  repair_timing_routed $setup_margin $hold_margin $platform/rcx_patterns.rules $options
  set after [hold_buffer_names]
  set added [llength [lmap cell $after { expr {$cell in $before ? [continue] : $cell} }]]
  set removed [llength [lmap cell $before { expr {$cell in $after ? [continue] : $cell} }]]
  set markers [finish_detailed_route]
  global_connect
  check_supplies
  set antennas [check_antennas -report_file $build/${name}_antenna.rpt]
  set wiring [count_wiring_faults]
  save_stage $name

  extract_timing_parasitics $platform/rcx_patterns.rules
  set_case_analysis 0 [get_ports scan_en]
  report_stage $name
  set summary [open $build/${name}_summary.txt a]
  puts $summary [format "%-22s %10d" router_violations $markers]
  puts $summary [format "%-22s %10d" antenna_violations $antennas]
  puts $summary [format "%-22s %10d" wiring_faults $wiring]
  puts $summary [format "%-22s %10d" routed_hold_added $added]
  puts $summary [format "%-22s %10d" routed_hold_removed $removed]
  puts $summary [format "%-22s %10d" hold_buffers [llength $after]]
  close $summary
}

# Hold buffers by name: the repairs' own and those put on input branches
proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { if {[string match hold* [$inst getName]]} { lappend names [$inst getName] } }
  return [lsort $names]
}

# ---------------------------------------------------------------- port budgets
# The register that the port budgets of each clock count from with the
# parasitics now loaded, and at each corner its arrival (midway between
# early and late) against the mean arrival of the clock's registers. The
# sign-off takes its own register at each corner, which lies on that mean.
proc report_port_references {name} {
  global build corners
  set channel [open $build/${name}_references.txt w]
  puts $channel [format "%-9s %-55s %-6s %9s %9s %9s" clock reference corner arrival mean offset]
  foreach clock {core_clk axil_clk} {
    foreach corner $corners {
      set found [reference_offset $clock $corner]
      if {![llength $found]} continue
      lassign $found reference arrival mean
      puts $channel [format "%-9s %-55s %-6s %9.1f %9.1f %9.1f" $clock $reference $corner \
        $arrival $mean [expr {$arrival - $mean}]]
    }
  }
  close $channel
  puts [read [set channel [open $build/${name}_references.txt]]]
  close $channel
}

# {reference arrival mean} of a clock's port reference at a corner, empty
# where the reference has no arrival there
proc reference_offset {clock corner} {
  global corners
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text { report_arrival {*}$scene -digits 2 $reference }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
  list [get_full_name $reference] [expr {($early + $late) / 2}] [mean_clock_arrival $clock $corner]
}

# How far the latest port reference arrives after its clock's mean at a
# corner, in ps, and 0 where none is late. The sign-off counts each port's
# budget from a register on the mean, so a hold margin on port paths that
# is timed against a late reference must be this much larger to hold there.
proc reference_lead {corner} {
  set lead 0.0
  foreach clock {core_clk axil_clk} {
    set found [reference_offset $clock $corner]
    if {[llength $found]} { set lead [expr {max($lead, [lindex $found 1] - [lindex $found 2])}] }
  }
  return $lead
}

# ---------------------------------------------------------------- threshold mix
# Repairs reach for SLVT cells first. Those with the most setup slack go back
# to their LVT twin until SLVT cells are at most the given share of the cells;
# none with less than keep (ps) of slack is touched.
proc limit_slvt {share {keep 20}} {
  set db [ord::get_db]
  set cells 0
  set slvt 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {![regexp {^(.*)_SL$} $name -> stem]} continue
    incr slvt
    set twin [$db findMaster ${stem}_L]
    if {$twin eq "NULL"} continue
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {[string is double -strict $value] && $value < $slack} { set slack $value }
    }
    if {$slack >= $keep} { lappend candidates [list $slack $inst $twin] }
  }
  set excess [expr {$slvt - int(floor($share * $cells))}]
  set swapped 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    if {$swapped >= $excess} break
    [lindex $item 1] swapMaster [lindex $item 2]
    incr swapped
  }
  puts [format "SLVT cells: %d of %d before, %d moved to LVT" $slvt $cells $swapped]
  return $swapped
}

# ---------------------------------------------------------------- dead buffers
# Rewiring a net after repair (scan stitching) can leave chains of repair
# buffers that drive nothing or are driven by nothing. They are removed, the
# ends of a chain first, until none is left. Repair also buffers with clock
# inverters (CKINVDC): one left driven by nothing failed the sign-off's
# structure check.
proc remove_dead_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]] || [$inst isFixed]} continue
      set input  [$inst findITerm A]
      set output [$inst findITerm Y]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set in_net  [$input getNet]
      set out_net [$output getNet]
      set loads [expr {$out_net eq "NULL" ? 0 : [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] - 1}]
      set drivers [expr {$in_net eq "NULL" ? 0 : [llength [$in_net getBTerms]] + [llength [lsearch -all -inline -not [lmap term [$in_net getITerms] { $term isOutputSignal }] 0]]}]
      if {$loads > 0 && $drivers > 0} continue
      odb::dbInst_destroy $inst
      foreach net [list $in_net $out_net] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
      }
      incr removed
      set found 1
    }
  }
  puts "remove_dead_buffers: $removed removed"
}

# ---------------------------------------------------------------- hold on branches
# Hold is mended with delay cells on the branch of each pin that misses:
# the input of the gate ahead of the pin through which its hold-critical
# path comes. A cell on a branch that other pins share, or on the pin
# itself, would also slow paths that are setup-critical at SS and not
# hold-critical at FF (run r18), such as the valid input on the select of
# an enable multiplexer, or the carry chain into a register that a short
# path also reaches. Each branch takes the smallest cells that bring its
# pin to the margin while the setup slack through it stays above
# setup_floor, and only while each cell gains hold at the pin. Paths from
# input ports aim at port_margin and the others at margin; an empty
# port_margin leaves them out. scan_en is left out, since it is held in
# both modes. The cells stand toward the driver of the branch's net by the
# share given (branch_toward).
proc repair_hold_on_branches {margin port_margin setup_floor {toward 0.25}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set branches {}
  set ends 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    if {[get_property [get_cells -of_objects $end] is_macro]} continue
    set start [get_full_name [get_property $path startpoint]]
    if {$start eq "scan_en"} continue
    set target [expr {$start in $inputs ? $port_margin : $margin}]
    if {$target eq ""} continue
    if {[get_property $path slack] >= $target} continue
    incr ends
    set branch [hold_branch $path]
    dict set branches $branch [list [get_full_name $end] $target]
  }
  set added 0
  set mended 0
  dict for {name item} $branches {
    lassign $item end target
    set pin [get_pins $name]
    set end [get_pins $end]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set location [branch_toward [$inst findITerm [get_property $pin lib_pin_name]] $toward]
    set cells 0
    while {[set before [get_property $end slack_min]] < $target && $cells < 4} {
      set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [list $pin] -location $location \
                    -buffer_name hold_branch -net_name hold_branch]
      set cell [$block findInst [get_full_name $buffer]]
      incr cells
      if {[get_property $pin slack_max] < $setup_floor || [get_property $end slack_min] < $before + 1} {
        remove_inserted_buffer $cell
        incr cells -1
        break
      }
      foreach size [lrange $sizes 1 end] {
        if {[set gained [get_property $end slack_min]] >= $target} break
        set previous [[$cell getMaster] getName]
        $cell swapMaster [$db findMaster $size]
        if {[get_property $pin slack_max] < $setup_floor || [get_property $end slack_min] < $gained + 1} {
          $cell swapMaster [$db findMaster $previous]
          break
        }
      }
    }
    incr added $cells
    if {[get_property $end slack_min] >= $target} { incr mended }
  }
  puts [format "hold on branches: %d ends missing, %d branches, %d mended, %d delay cells" \
    $ends [dict size $branches] $mended $added]
  return $added
}

# The input pin on a hold path nearest its end that belongs to a gate of
# several inputs, where the path parts from the others into the same end;
# the end itself if there is none. Buffers and inverters on the way are
# passed, since every path to the end runs through them.
proc hold_branch {path} {
  set pins [lmap point [get_property $path points] { get_property $point pin }]
  for {set index [expr {[llength $pins] - 2}]} {$index > 0} {incr index -1} {
    set pin [lindex $pins $index]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    if {[llength $inputs] > 1} { return [get_full_name $pin] }
  }
  get_full_name [lindex $pins end]
}

# A point from an input pin toward the driver of its net, by the share
# given, in um. Delay cells placed before routing go a quarter of the way,
# rather than beside the gate, whose rows may be full, as beside the east
# SRAMs' pins (run r22).
proc branch_toward {iterm share} {
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  set from [list $x $y]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set from [[$other getInst] getLocation] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set from [list [$box xMin] [$box yMin]]
  }
  list [ord::dbu_to_microns [expr {round($x + $share * ([lindex $from 0] - $x))}]] \
       [ord::dbu_to_microns [expr {round($y + $share * ([lindex $from 1] - $y))}]]
}

# Takes out a buffer that insert_buffer added, its loads back on its input net
proc remove_inserted_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Setup and hold slack of every register pin that an input port reaches
# within reach ps of a miss, at each corner, with its delay cells, for the
# run records.
proc report_input_ends {name {reach 60}} {
  global build corners
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
  set rows {}
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
    foreach side {max min} {
      foreach path [find_timing_paths -from $inputs -path_delay $side {*}$scene -slack_max $reach \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set cells {}
        foreach point [get_property $path points] {
          set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
          if {[string match hold* $cell] && $cell ni $cells} { lappend cells $cell }
        }
        lappend rows [format "%-6s %-4s %8.1f %-24s %-50s %s" $corner $side [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name $end] $cells]
      }
    }
  }
  set channel [open $build/${name}_input_ends.txt w]
  puts $channel [join $rows \n]
  close $channel
}
