# ============================================================================
# top_port_timing.tcl : top's port paths with the tiles as macros
# ============================================================================
# Run by OpenROAD for flat_timing.tcl, in a session of its own, with MODE,
# CORNER, TOP_OUT, FLAT_SDC as there, and TOP_PORTS naming the file that takes
# the reference pins and the slack of every port.

set mode    $::env(MODE)
set corner  $::env(CORNER)
set top_out $::env(TOP_OUT)

if {[catch {

  # ---------------------------------------------------------------- libraries
  # The libraries are those of the top's own sign-off at this corner, tile
  # views included, as its timing script lists them.
  set record $top_out/timing/$mode/$corner/sta.tcl
  set stream [open $record]
  set text [read $stream]
  close $stream
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> libs]} { error "no libraries in $record" }
  foreach lib $libs { read_liberty $lib }

  # ---------------------------------------------------------------- database
  # The sign-off's sdc.tcl leaves the SRAMs and tiles out of the mean only
  # where a database is loaded. Plain OpenSTA counts their clock pins as
  # registers, which moved the reference of core_clk at FF.
  read_db $top_out/layout/final.odb
  read_spef $top_out/parasitics/$corner.spef

  # ---------------------------------------------------------------- constraints
  # As in the sign-off, the port budgets are placed with the parasitics in,
  # and the parasitics are read again afterwards so that the output loads
  # reach the reduced nets.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/gavotte_$mode.sdc"}]
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $top_out/parasitics/$corner.spef

  set out [open $::env(TOP_PORTS) w]

  # ---------------------------------------------------------------- reference pins
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "at_mean_arrival names no reference pin for $name" }
    set pin [get_full_name [lindex $words $at+1]]
    puts $out [list reference $name $pin]
    puts "top_port_timing $mode $corner: $name reference $pin"
  }

  # ---------------------------------------------------------------- slack
  foreach side {max min} {
    set all [expr {[sta::worst_slack_cmd $side] * 1e12}]
    puts $out [list worst $side all $all]
    set line [format "top_port_timing %s %s: %s all paths %.1f ps" $mode $corner [dict get {max setup min hold} $side] $all]
    foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
      set worst ""
      foreach port $ports {
        set end [lindex [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] $port -path_delay $side -sort_by_slack] 0]
        if {$end eq ""} continue
        set slack [get_property $end slack]
        set far [get_property $end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        puts $out [list port $side $direction [get_full_name $port] $slack [get_full_name $far]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      puts $out [list worst $side $direction $worst]
      append line [format ", %s ports %.1f ps" $direction $worst]
    }
    puts $line
  }
  close $out

} message]} {
  puts "top_port_timing: could not run: $message"
  exit 2
}
