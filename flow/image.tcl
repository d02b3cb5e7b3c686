source [file join [file dirname [info script]] common.tcl]

# Layout pictures are drawn from the DEF, since the drawing tool reads no database
# of the layout tool.
set extra_lefs {}
if {[info exists ::env(TILE_LEF)]} {
  lappend extra_lefs $::env(TILE_LEF)
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_128x64 fakeram_256x128} {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Supply nets are hidden so that macros and cells show. Where cells are too small to
# see at the picture's scale, the placement density is drawn over them.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(IMAGE_DENSITY)} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
