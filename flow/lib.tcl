# ============================================================================
# lib.tcl : procedures shared by the layout scripts of both levels
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(BUILD)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------- kit views
proc read_views {{with_lef 1}} {
  global platform
  set macros [expr {$::env(LEVEL) eq "gavotte"}]
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    if {$macros} {
      read_lef $platform/lef/fakeram_256x128.lef
      read_lef $::env(TILE_VIEWS)/gavotte_tile.lef
    }
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  if {$macros} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $::env(TILE_VIEWS)/gavotte_tile_ss.lib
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

# ---------------------------------------------------------------- timing setup
# The flow times with scan_en free, so that its net gets a buffer tree and the
# shift paths are repaired too. The modes' own SDC files hold it by case analysis.
proc read_constraints {} {
  global platform
  with_output_to_variable messages { read_sdc $::env(SDC) }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} { error "a constraint matches nothing: $line" }
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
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
  global build
  set report $build/${name}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  set summary [open $build/${name}_summary.txt w]
  puts $summary [format "%-16s %10.1f ps" setup_wns [worst_slack -max]]
  puts $summary [format "%-16s %10.1f ps" setup_tns [total_negative_slack -max]]
  puts $summary [format "%-16s %10.1f ps" hold_wns  [worst_slack -min]]
  puts $summary [format "%-16s %10d"      instances [llength [[ord::get_db_block] getInsts]]]
  close $summary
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
