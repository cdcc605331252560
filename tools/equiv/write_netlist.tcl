# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout
# ============================================================================

set def_file      $::env(NETLIST_DEF)
set netlist_file  $::env(NETLIST_FILE)
set removed_ports [expr {[info exists ::env(NETLIST_REMOVED_PORTS)] ? $::env(NETLIST_REMOVED_PORTS) : ""}]
set extra_lefs    [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}]
set platform      $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $extra_lefs { read_lef $lef }
read_def $def_file

# ---------------------------------------------------------------- ports
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $removed_ports {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
puts "write_netlist: $removed ports removed"

write_verilog $netlist_file
