# ============================================================================
# crossing_timing.tcl : setup and hold of the paths between core_clk and axil_clk
# ============================================================================
# Run by OpenROAD with MODE (func, shift), CORNER (SS, FF) and TOP_OUT (a
# sign-off output folder of the top with its parasitics) in the environment,
# and CROSSING_SDC_DIR naming the folder of the mode's SDC (constraints/ by
# default), so that one layout can be timed with another commit's
# constraints. It reads the layout as the top's sign-off does and prints,
# for each direction, the worst slack and its path and the number of
# endpoints. A report only: the sign-off's slack check judges these paths.
# Exits 1 when it cannot run or finds no path between the clocks.

set mode    $::env(MODE)
set corner  $::env(CORNER)
set top_out $::env(TOP_OUT)
set sdc_dir [expr {[info exists ::env(CROSSING_SDC_DIR)] ? $::env(CROSSING_SDC_DIR) : "constraints"}]

if {[catch {

  # ---------------------------------------------------------------- libraries
  set record $top_out/timing/$mode/$corner/sta.tcl
  set stream [open $record]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} { error "no libraries in $record" }
  foreach lib $libs { read_liberty $lib }

  # ---------------------------------------------------------------- layout
  read_db $top_out/layout/final.odb
  read_spef $top_out/parasitics/$corner.spef

  # ---------------------------------------------------------------- constraints
  # As in the sign-off: budgets placed with the parasitics in, parasitics read again.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_dir/gavotte_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $top_out/parasitics/$corner.spef

  # ---------------------------------------------------------------- crossings
  foreach clock {core_clk axil_clk} {
    if {[llength [get_clocks -quiet $clock]] != 1} { error "no clock $clock" }
  }
  set found 0
  foreach {from to} {core_clk axil_clk axil_clk core_clk} {
    foreach {side check} {max setup min hold} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts [format "crossing_timing %s %s: %s %s -> %s: no path" $mode $corner $check $from $to]
        continue
      }
      incr found
      set worst [lindex $ends 0]
      puts [format "crossing_timing %s %s: %s %s -> %s: %.1f ps worst of %d endpoints, %s -> %s" \
              $mode $corner $check $from $to [get_property $worst slack] [llength $ends] \
              [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    }
  }
  if {!$found} { error "no path between core_clk and axil_clk" }

} message]} {
  puts "crossing_timing: could not run: $message"
  exit 1
}
exit 0
