set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]
set width_pixels [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 900}]

# LIBRARY
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeram7_256x32} { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

# PICTURE
# Without a window only one display option can be set: the layers go, so cells, macros and fences show as
# outlines, unless the supply straps are asked for. Cells are drawn only at 0.15 um a pixel or finer, so the
# picture is made at that scale and then scaled down.
set full_image [file rootname $image_file]_full.png
if {$show_power} {
  save_image -resolution 0.15 $full_image
} else {
  save_image -resolution 0.15 -display_option {Layers/* false} $full_image
}
exec convert $full_image -resize ${width_pixels}x -colors 16 $image_file
file delete $full_image
