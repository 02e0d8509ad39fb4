source [file join [file dirname [info script]] settings.tcl]

read_stage 6_cts.odb
read_mode_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

# PIN EDGES OF THE INPUT BUFFERS
# Each input buffer has 210 signal pins at a 0.144 um pitch on its west edge, with its wide M4 supply stripes
# ending beside them, and every pin can be reached only along its own M4 track. Vertical M5 wires over that edge
# took those tracks' escapes, and detailed routing left 821 to 1,710 faults there. M5 is kept out of a strip
# over the edge, so that each pin leaves westward on M4 and climbs beyond it (runs/routing-1.rst).
foreach inst [macros_of $buffer_master] {
  set box [$inst getBBox]
  set edge [microns [$box xMin]]
  create_obstruction -layer M5 -region [list [expr {$edge - $pin_edge_keepout_west}] [microns [$box yMin]] \
    [expr {$edge + $pin_edge_keepout_east}] [microns [$box yMax]]]
}

# GLOBAL ROUTE
# A quarter of every signal layer is held back for detailed routing. Less left the gcells at the pin edges of
# the input buffers, where M6 is the only horizontal layer over the macros, well past what detailed routing can
# fill (runs/routing-1.rst).
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/7_route_congestion.rpt

estimate_parasitics -global_routing
puts "TIMING on global routes, before repair"
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "TIMING on global routes, after repair"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators

# ANTENNAS
# The kit's LEF states no antenna rules, so this finds nothing on ASAP7; it stays for the router's own checks.
set antenna_count [check_antennas]
puts "ANTENNA $antenna_count nets over the rules on global routes"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $build_dir/7_route_drc.rpt \
  -droute_time_limit $detail_route_time_limit \
  -verbose 1
set antenna_count [check_antennas]
puts "ANTENNA $antenna_count nets over the rules after detailed routing"

# The router's patches go with the database, so it is written before extraction.
write_stage 7_route

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "TIMING slow corner setup, fast corner hold, extracted wires"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_design_area
report_cell_usage
