# ============================================================================
# synth_counts.tcl : cell counts of a synthesized netlist
# ============================================================================

source [file dirname [info script]]/lib.tcl

read_views
read_verilog $build/synth.v
link_design $::env(LEVEL)

set total 0
set buffers 0
set flops 0
set gates 0
set slvt 0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr macros $name
    continue
  }
  incr total
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  if {[regexp {^(DFF|SDF)} $name]} { incr flops }
  if {[regexp {^ICG} $name]} { incr gates }
  if {[string match *_SL $name]} { incr slvt }
}

set record [open $build/synth_counts.txt w]
puts $record [format "%-28s %8d" cells $total]
puts $record [format "%-28s %8d" logic_without_buffers [expr {$total - $buffers}]]
puts $record [format "%-28s %8d" buffers $buffers]
puts $record [format "%-28s %8d" flops $flops]
puts $record [format "%-28s %8d" clock_gates $gates]
puts $record [format "%-28s %8d" slvt_cells $slvt]
puts $record [format "%-28s %8.1f %%" slvt_share [expr {$total ? 100.0 * $slvt / $total : 0}]]
dict for {name count} $macros { puts $record [format "%-28s %8d" "macro $name" $count] }
close $record
puts [read [set channel [open $build/synth_counts.txt]]]
close $channel
