# ============================================================================
# cell_kinds.tcl : top's own cells by kind at saved stages
# ============================================================================

# Usage: STAGE=placed BUILD=build/gavotte OUTPUT=FILE, run by the router on
# one saved database, which appends a row to OUTPUT. Each repair names its
# cells, so the kind follows from the name. Cells that no repair made are
# counted as logic.

set kinds {
  hold     {^hold\d}
  slew     {^(load_slew|max_length|max_cap|max_fanout)\d}
  timing   {^(rebuffer|split|clone|remap|gain)\d}
  port     {^(input|output)\d}
  clock    {^(clkbuf_|clkload|clock_trunk|sram_clock_buffer|axil_delay)}
}
set columns {hold slew timing port clock tie logic total}

read_db $::env(BUILD)/$::env(STAGE).odb
set counts [dict create]
foreach key $columns { dict set counts $key 0 }
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || $master in {gavotte_tile fakeram_256x128}} continue
  set kind logic
  if {[string match TIE* $master]} {
    set kind tie
  } else {
    foreach {key pattern} $kinds {
      if {[regexp $pattern [$inst getName]]} { set kind $key; break }
    }
  }
  dict incr counts $kind
  dict incr counts total
}

set fresh [expr {![file exists $::env(OUTPUT)]}]
set channel [open $::env(OUTPUT) a]
if {$fresh} {
  puts $channel "# cell_kinds.txt : own cells by kind at each stage, written by scripts/cell_kinds.tcl"
  puts $channel [format "%-10s %7s %7s %7s %7s %7s %7s %7s %7s" stage {*}$columns]
}
puts $channel [format "%-10s %7d %7d %7d %7d %7d %7d %7d %7d" $::env(STAGE) {*}[lmap key $columns { dict get $counts $key }]]
close $channel
