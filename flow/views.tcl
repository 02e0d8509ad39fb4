source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

foreach lib [corner_libs [expr {$corner eq "slow" ? "SS" : "FF"}]] {
  if {![string match *_250407.lib.gz $lib]} { read_liberty $lib }
}
read_db $build_dir/final.odb

# CONSTRAINTS
# The functional constraints with the tree built, less the input driving cells, which the timing model
# would otherwise count into every arc from an input.
set ::clock_tree_built 1
set sdc_in [open $build_dir/1_synth.func.sdc]
set sdc_out [open $views_dir/view_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match *set_driving_cell* $line]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
read_sdc $views_dir/view_$corner.sdc

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -corner_cnt 1
write_spef $views_dir/psp_detector_$corner.spef

# VIEWS
write_timing_model -library_name psp_detector_$corner $views_dir/psp_detector_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/psp_detector.lef
  write_verilog $views_dir/psp_detector.v
}
