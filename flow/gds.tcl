# ============================================================================
# gds.tcl : stream the final layout of a level to GDS
# ============================================================================

source [file dirname [info script]]/lib.tcl

open_stage final

# Standard cells go in as references to the kit's layouts. The SRAMs have no
# layout in the kit, and the tiles are merged in afterwards from their own GDS.
set cells [lmap vt {R L SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
stream_gds $platform/KLayout/asap7.lyt $cells {^(fakeram_256x128|gavotte_tile)$} \
  $build/[expr {$::env(LEVEL) eq "gavotte" ? "streamed" : "final"}].gds
