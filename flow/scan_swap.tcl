# ============================================================================
# scan_swap.tcl : DFFHQN to SDFH swap, by odb
# ============================================================================

# SDFH has QN only, like DFFHQN, so the data path keeps its polarity and the
# chains will invert between flops. SE goes to scan_en. SI takes the D net until
# the chains are stitched, so that no tie net with thousands of loads is made.
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]
set swapped  0
set kept     {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
    if {[string match DFF* $master]} { lappend kept [$inst getName] }
    continue
  }
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  foreach pin {CLK D QN} { [$twin findITerm $pin] connect [dict get $nets $pin] }
  [$twin findITerm SI] connect [dict get $nets D]
  [$twin findITerm SE] connect $scan_en
  incr swapped
}
global_connect

set record [open $build/scan_swap.txt w]
puts $record [format "%-24s %8d" swapped_flops $swapped]
puts $record [format "%-24s %8d" flops_without_scan [llength $kept]]
foreach name $kept { puts $record "  $name" }
close $record
puts "scan swap: $swapped flops, [llength $kept] left without a scan twin"
