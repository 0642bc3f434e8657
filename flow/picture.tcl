# Picture of the placed layout

source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_def $build_dir/$stage.def

# The supply grid covers the whole core, so it is left out, and so are the names.
# At 0.42 um a pixel the die is about 800 pixels wide, small enough to commit.
save_image -resolution 0.42 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Regions false} [file normalize $build_dir/kvg_$stage.png]
