set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(DEF_FILE)
set image_file $::env(IMAGE_FILE)
set show_power [expr {[info exists ::env(SHOW_POWER)] && $::env(SHOW_POWER)}]

# LIBRARY
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeregfile_128x64 fakeram7_256x32} { read_lef $platform_dir/lef/$macro.lef }
read_def $def_file

# PICTURE
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} { gui::set_display_controls "Layers/$layer" visible true }
gui::set_display_controls "Nets/Power" visible $show_power
gui::set_display_controls "Nets/Ground" visible $show_power
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / 1600}]
save_image -resolution $resolution $image_file
