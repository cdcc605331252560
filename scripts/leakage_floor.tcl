# ============================================================================
# leakage_floor.tcl : typical leakage of a level with every cell in RVT
# ============================================================================

source [file dirname [info script]]/../flow/lib.tcl

if {$corners ne "typical"} { error "leakage is reported at the typical corner alone, not $corners" }
read_views 0
read_db $::env(VT_DB)
source $platform/setRC.tcl
extract_timing_parasitics $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- leakage
# Cells are every standard cell but taps, fillers and decaps, which have no
# Liberty view. Macros are summed apart.
proc leakage {} {
  set kind_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set kind_of [$inst getName] macro
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict set kind_of [$inst getName] cells
    }
  }
  with_output_to_variable total_text { report_power -digits 6 -format json }
  if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $total_text -> total]} {
    error "no total leakage in the power report"
  }
  with_output_to_variable text { report_power -instances [get_cells *] -digits 6 -format json }
  set sums [dict create cells 0.0 macro 0.0]
  # JSON doubles the backslash of an escaped bus index in a name.
  foreach {-> name value} [regexp -all -inline {"name":\s*"([^"]*)",[^\}]*?"leakage":\s*([-0-9.eE+]+)} $text] {
    set name [string map {\\\\ \\} $name]
    if {![dict exists $kind_of $name]} continue
    dict set sums [dict get $kind_of $name] [expr {[dict get $sums [dict get $kind_of $name]] + $value}]
  }
  set summed [expr {[dict get $sums cells] + [dict get $sums macro]}]
  if {abs($summed - $total) > 1e-3 * abs($total)} {
    error [format "leakage by instance adds up to %.6g W against a total of %.6g W" $summed $total]
  }
  return $sums
}

set closed [leakage]

# ---------------------------------------------------------------- swaps
# Every L and SL cell takes its R twin, clock tree and port paths included,
# with timing left aside. The database is not written.
set db [ord::get_db]
set swapped [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|SL)$} $name -> flavour]} continue
  set twin [$db findMaster [regsub {_[A-Z]+$} $name _R]]
  if {$twin eq "NULL"} { error "master $name has no R twin" }
  $inst swapMaster $twin
  dict incr swapped $flavour
}

set floor [leakage]

# ---------------------------------------------------------------- record
set record [open $::env(VT_OUT) w]
puts $record [format "%-24s %s" level $::env(LEVEL)]
puts $record [format "%-24s %s" database $::env(VT_DB)]
dict for {flavour count} $swapped { puts $record [format "%-24s %d" swapped_$flavour $count] }
puts $record [format "%-24s %.6e" leakage_cells_w [dict get $closed cells]]
puts $record [format "%-24s %.6e" leakage_cells_rvt_w [dict get $floor cells]]
puts $record [format "%-24s %.6e" leakage_macro_w [dict get $closed macro]]
puts $record [format "%-24s %.4f" floor_share [expr {[dict get $floor cells] / [dict get $closed cells]}]]
close $record
puts [read [set channel [open $::env(VT_OUT)]]]
close $channel
