# ============================================================================
# vt_report.tcl : Vt counts and typical leakage of one database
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

# ---------------------------------------------------------------- counts
# Logic cells are every standard cell but taps, fillers and decaps, which
# count apart as physical-only cells. Macros count apart too.
set counts [dict create macro 0]
set flavour_of {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
    dict set flavour_of [$inst getName] macro
    continue
  }
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} { error "no Vt flavour in master $name" }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $base -> kind]} {
    dict incr counts ${kind}_$flavour
  } else {
    dict incr counts cells_$flavour
    dict set flavour_of [$inst getName] $flavour
  }
}

# ---------------------------------------------------------------- leakage
# Physical-only cells have no Liberty view and leak nothing here.
with_output_to_variable total_text { report_power -digits 6 -format json }
if {![regexp {"Total":\s*\{[^\}]*"leakage":\s*([-0-9.eE+]+)} $total_text -> total]} {
  error "no total leakage in the power report"
}
with_output_to_variable text { report_power -instances [get_cells *] -digits 6 -format json }
set leakage [dict create R 0.0 L 0.0 SL 0.0 macro 0.0]
set found 0
# JSON doubles the backslash of an escaped bus index in a name.
foreach {-> name value} [regexp -all -inline {"name":\s*"([^"]*)",[^\}]*?"leakage":\s*([-0-9.eE+]+)} $text] {
  set name [string map {\\\\ \\} $name]
  if {![dict exists $flavour_of $name]} continue
  dict set leakage [dict get $flavour_of $name] [expr {[dict get $leakage [dict get $flavour_of $name]] + $value}]
  incr found
}
set summed [tcl::mathop::+ {*}[dict values $leakage]]
if {abs($summed - $total) > 1e-3 * abs($total)} {
  error [format "leakage by instance adds up to %.6g W against a total of %.6g W" $summed $total]
}

# ---------------------------------------------------------------- record
set record [open $::env(VT_OUT) w]
puts $record [format "%-24s %s" level $::env(LEVEL)]
puts $record [format "%-24s %s" database $::env(VT_DB)]
foreach key [lsort [dict keys $counts]] { puts $record [format "%-24s %d" count_$key [dict get $counts $key]] }
dict for {key value} $leakage { puts $record [format "%-24s %.6e" leakage_${key}_w $value] }
puts $record [format "%-24s %.6e" leakage_total_w $total]
puts $record [format "%-24s %d" leakage_instances $found]
close $record
puts [read [set channel [open $::env(VT_OUT)]]]
close $channel
