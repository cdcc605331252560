# ============================================================================
# flat_timing.tcl : flat setup and hold across both levels
# ============================================================================
# Run by OpenSTA, the sign-off's timer, with MODE (func, shift), CORNER (SS, FF), TOP_OUT and
# TILE_OUT (the sign-off output folders of gavotte and gavotte_tile) in the
# environment, FLAT_SDC in place of the mode's SDC for a bad case, and
# FLAT_PORTS naming the file for the port path comparison. Exit 0 only when
# setup and hold slack are both met.

set mode     $::env(MODE)
set corner   $::env(CORNER)
set top_out  $::env(TOP_OUT)
set tile_out $::env(TILE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set here     [file dirname [info script]]

# {slack far_end} of the worst path from or to a port, empty where none is timed
proc port_path {port direction side} {
  set end [lindex [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay $side -sort_by_slack] 0]
  if {$end eq ""} { return {} }
  list [get_property $end slack] [get_full_name [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
}

# A slack in ps to one decimal, or a name; a dash where there is none
proc ps {value} {
  if {$value eq ""} { return - }
  expr {[string is double -strict $value] ? [format %.1f $value] : $value}
}

# A temporary copy of an SDC with the map applied. The copy starts by giving
# itself the original's name, so that files it sources beside it are found.
proc copy_sdc {file map} {
  set stream [open $file]
  set text [string map $map [read $stream]]
  close $stream
  if {[regexp {\[at_mean_arrival\s+(\S+)\]} $text -> clock]} { error "no reference pin for $clock in $file" }
  set stream [file tempfile copy /tmp/flat_timing.sdc]
  puts $stream [list info script [file normalize $file]]
  puts -nonewline $stream $text
  close $stream
  return $copy
}

if {[catch {

  # ---------------------------------------------------------------- top alone
  # Port budgets count from the register whose clock arrives nearest the
  # mean. Flat, that mean takes in the tiles' registers as well, which moved
  # the reference 46 ps earlier at FF than the top's own sign-off puts it
  # (run r11). The reference pins are therefore taken from a session of the
  # top alone, as the top's sign-off times it, which also times its port paths.
  close [file tempfile top_file /tmp/flat_timing.tsv]
  set ::env(TOP_PORTS) $top_file
  set failed [catch {exec openroad -no_splash -no_init -threads [sta::thread_count] -exit \
                       $here/top_port_timing.tcl 2>@1} output]
  foreach line [split $output \n] { if {[string match top_port_timing* $line]} { puts $line } }
  set stream [open $top_file]
  set records [split [string trim [read $stream]] \n]
  close $stream
  file delete $top_file
  if {$failed} { error "the session of the top alone failed" }
  set references {}
  set top {}
  foreach record $records {
    switch [lindex $record 0] {
      reference { dict set references [lindex $record 1] [lindex $record 2] }
      worst     { dict set top worst {*}[lrange $record 1 2] [lindex $record 3] }
      port      { dict set top port {*}[lrange $record 1 3] [lrange $record 4 5] }
    }
  }
  if {![dict size $references]} { error "no reference pins from the top alone" }

  # ---------------------------------------------------------------- libraries
  set libs [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_*.lib*]
  if {[llength $libs] < 15} { error "only [llength $libs] cell libraries for $corner" }
  foreach lib $libs { read_liberty $lib }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib

  # ---------------------------------------------------------------- netlists
  read_verilog $tile_out/layout/final.v
  read_verilog $top_out/layout/final.v
  link_design gavotte

  # ---------------------------------------------------------------- constraints
  # The mode's SDC is read from a copy in which every at_mean_arrival call
  # names the reference pin of the top alone. A FLAT_SDC is copied in turn,
  # to source that copy in place of the mode's SDC.
  set mode_sdc constraints/gavotte_$mode.sdc
  set map {}
  dict for {clock pin} $references {
    if {[llength [get_pins -quiet $pin]] != 1} { error "reference pin $pin of $clock is not in the flat netlist" }
    lappend map "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  }
  set copies [list [copy_sdc $mode_sdc $map]]
  if {[info exists ::env(FLAT_SDC)]} { lappend copies [copy_sdc $::env(FLAT_SDC) [concat $map [list $mode_sdc [lindex $copies 0]]]] }
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set read [catch {read_sdc [lindex $copies end]} message]
  file delete {*}$copies
  if {$read} { error $message }
  set_propagated_clock [all_clocks]

  # ---------------------------------------------------------------- parasitics
  read_spef $top_out/parasitics/$corner.spef
  set tiles [get_cells -hierarchical -filter "ref_name == gavotte_tile"]
  if {[llength $tiles] != 16} { error "[llength $tiles] tile instances, expected 16" }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_out/parasitics/$corner.spef
  }

  # ---------------------------------------------------------------- port paths
  # A port's slack property is wrong where no path is timed from or to it
  # (an unread or constant input), so it only ranks the ports, and each
  # listed port is looked up as a path.
  set table {}
  foreach {side check} {max setup min hold} {
    set line "flat_timing $mode $corner: $check"
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
      set named {}
      set ranked {}
      foreach port $ports {
        dict set named [get_full_name $port] $port
        lappend ranked [list $port [get_property $port slack_$side]]
      }
      set flat {}
      foreach entry [lsort -real -index 1 $ranked] {
        set path [port_path [lindex $entry 0] $direction $side]
        if {[llength $path]} { dict set flat [get_full_name [lindex $entry 0]] $path }
        if {[dict size $flat] == 10} break
      }
      set worst [lindex [dict values $flat] 0 0]

      set own [expr {[dict exists $top port $side $direction] ? [dict get $top port $side $direction] : {}}]
      foreach entry [lrange [lsort -real -index 1 [lmap {port path} $own { list $port [lindex $path 0] }]] 0 9] {
        set port [lindex $entry 0]
        if {![dict exists $flat $port]} { dict set flat $port [port_path [dict get $named $port] $direction $side] }
      }
      set rows {}
      dict for {port path} $flat {
        lassign [expr {[dict exists $own $port] ? [dict get $own $port] : {}}] top_slack top_end
        lassign $path flat_slack flat_end
        set difference [expr {$top_slack ne "" && $flat_slack ne "" ? $flat_slack - $top_slack : ""}]
        lappend rows [list [expr {$flat_slack eq "" ? 1e9 : $flat_slack}] [format "%-24s %9s %9s %9s  %-48s %s" \
          $port [ps $top_slack] [ps $flat_slack] [ps $difference] [ps $top_end] [ps $flat_end]]]
      }
      lappend table "" "$direction ports, $check (ps)"
      lappend table [format "%-24s %9s %9s %9s  %-48s %s" port top flat difference "far end, top" "far end, flat"]
      foreach row [lsort -real -index 0 $rows] { lappend table [lindex $row 1] }
      append line [format ", %s ports %.1f ps (top alone %.1f ps)" $direction $worst [dict get $top worst $side $direction]]
    }
    puts $line
  }

  # ---------------------------------------------------------------- comparison
  set header [list "Port paths of gavotte, $mode mode at $corner: the top alone with the tiles as macros, and flat." \
                "A path's far end is its endpoint for an input and its startpoint for an output." \
                "Both take the port budgets from the top's own reference pins:"]
  dict for {clock pin} $references { lappend header [format "  %-10s %s" $clock $pin] }
  set report [join [concat $header $table] \n]
  if {[info exists ::env(FLAT_PORTS)]} {
    set stream [open $::env(FLAT_PORTS) w]
    puts $stream $report
    close $stream
  } else {
    puts $report
  }

  # ---------------------------------------------------------------- slack
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  puts [format "flat_timing %s %s: setup %.1f ps, hold %.1f ps (top alone %.1f ps, %.1f ps)" $mode $corner \
          $setup $hold [dict get $top worst max all] [dict get $top worst min all]]
  set failed [expr {$setup < 0 || $hold < 0}]

} message]} {
  puts "flat_timing: could not run: $message"
  exit 2
}
puts [expr {$failed ? "flat_timing: FAIL" : "flat_timing: PASS"}]
exit $failed
