# ============================================================================
# handoff.tcl : netlist and parasitics of a routed level, one corner
# ============================================================================

source [file dirname [info script]]/lib.tcl

if {[llength $corners] != 1} { error "parasitics are written one corner a session, not for $corners" }
open_stage final

set handoff $::env(HANDOFF)
file mkdir $handoff
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set tag [dict get {slow ss fast ff typical tt} $corners]
write_spef $handoff/$::env(LEVEL)_$tag.spef
if {$corners eq "slow"} {
  write_verilog $handoff/$::env(LEVEL).v
}
