# ============================================================================
# setup.tcl : tile, netlist and constraints for the floorplan
# ============================================================================

source [file dirname [info script]]/../lib.tcl

read_views
read_verilog $build/synth.v
link_design gavotte_tile
read_constraints
