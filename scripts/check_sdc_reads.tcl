# ============================================================================
# check_sdc_reads.tcl : a written SDC read against netlist and Liberty
# ============================================================================
# Run by the layout tool with CHECK_TOP, CHECK_NETLIST, CHECK_SDC and
# CHECK_LIBERTY (files apart from the kit's SS cells) in the environment.
# Exit 0 when the SDC reads without a warning or an error, 1 when it does
# not, 2 when the check could not run.

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc      $::env(CHECK_SDC)

if {[catch {

  # ---------------------------------------------------------------- inputs
  foreach file [concat [list $::env(CHECK_NETLIST) $sdc] $::env(CHECK_LIBERTY)] {
    if {![file readable $file]} { error "$file is missing" }
  }
  set libraries [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_SS_nldm_*.lib*]
  if {[llength $libraries] != 15} { error "[llength $libraries] cell libraries at SS, expected 15" }
  foreach file [concat $libraries $::env(CHECK_LIBERTY)] { read_liberty $file }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)

} message]} {
  puts "check_sdc_reads: could not run: $message"
  exit 2
}

# ---------------------------------------------------------------- text
# A written SDC stands alone: it may source no file of the machine that wrote it.
set faults {}
set channel [open $sdc]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*source\s} $line]} { lappend faults "line $number sources a file: [string trim $line]" }
}
close $channel

# ---------------------------------------------------------------- reading
# Every warning counts, unmatched objects above all, since the timer drops a
# constraint whose list comes out empty and goes on.
set messages ""
if {[catch { with_output_to_variable messages { read_sdc $sdc } } error]} {
  lappend faults "read_sdc stopped: $error"
}
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR|[Ee]rror|not found} $line]} { lappend faults [string trim $line] }
}
if {![llength [all_clocks]]} { lappend faults "no clock is defined" }

# ---------------------------------------------------------------- verdict
if {[llength $faults]} {
  foreach fault $faults { puts "check_sdc_reads: $sdc: $fault" }
  puts "check_sdc_reads: FAIL $sdc ([llength $faults] faults)"
  exit 1
}
puts [format "check_sdc_reads: PASS %s (%d clocks, %d lines)" $sdc [llength [all_clocks]] $number]
exit 0
