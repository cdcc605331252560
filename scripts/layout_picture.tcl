# ============================================================================
# layout_picture.tcl : PNG of a placed or routed DEF
# ============================================================================
# openroad -gui -no_splash layout_picture.tcl, with LEVEL, PICTURE_DEF,
# PICTURE_PNG and, for the top, TILE_VIEWS in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {$::env(LEVEL) eq "gavotte"} {
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $::env(TILE_VIEWS)/gavotte_tile.lef
}
read_def $::env(PICTURE_DEF)

# The picture needs its area given, since an offscreen view has no size.
# PICTURE_AREA (x0 y0 x1 y1 in um) draws a part of the die, and
# PICTURE_NETS highlights the nets whose names match a pattern.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} { set area $::env(PICTURE_AREA) }
file mkdir [file dirname $::env(PICTURE_PNG)]
gui::fit
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  select -type Net -name $::env(PICTURE_NETS) -highlight 0
}
save_image -area $area -width 1600 $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} { puts "no picture written"; exit 1 }
exit
