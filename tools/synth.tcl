# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================
# Words: TOP OUTPUT_FOLDER SDC_FILE RTL_FILES..

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- libraries
# RVT first, so that the time unit and ties come from the preferred flavour.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
if {$top eq "gavotte"} {
  read_liberty $lib_dir/fakeram_256x128.lib
}

# DFFHQx4 has no scan twin, so flops map to DFFHQN. Scan flops come later by swap.
set_dont_use {*/DFFHQx4_* */DFFLQx4_* */DFFLQN* */SDF* */*x1p*_ASAP7* */*xp*_ASAP7*}

set_thread_count $threads

# ---------------------------------------------------------------- design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$top eq "gavotte"} {
  read_rtl -top $top -blackbox gavotte_tile $sources
} else {
  read_rtl -top $top $sources
}

# ---------------------------------------------------------------- estimate
# SLVT cells leak most: price them up so that they stay under a quarter of the cells.
set leak_price [expr {[info exists ::env(SYNTH_LEAK_PRICE)] ? $::env(SYNTH_LEAK_PRICE) : 0.2}]
set_layout_estimate -figures [list leak_price $leak_price]

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- build
synthesize -effort medium
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/synth.v
