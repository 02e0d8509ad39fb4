source [file join [file dirname [info script]] settings.tcl]

read_stage 7_route.odb
read_mode_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]

proc extracted_timing {title} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
  puts "TIMING $title"
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
}

# STARTING POINT
extracted_timing "routed, extracted wires"
set setup_misses [llength [get_pins -quiet -hierarchical * -filter "slack_max < 0"]]
set hold_misses [llength [get_pins -quiet -hierarchical * -filter "slack_min < 0"]]
set slew_misses [sta::max_slew_violation_count]
puts "ECO $setup_misses pins with negative setup slack, $hold_misses with negative hold slack, $slew_misses over the slew limit"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes slow -format end -slack_max 0 -group_path_count 20
report_checks -path_delay min -scenes fast -format end -slack_max 0 -group_path_count 20

# REPAIR
# Only a routed design with misses is edited; one that meets setup, hold and slew passes through unchanged,
# since padding ends that already meet would cost cells and a new detailed route for nothing.
if {$setup_misses > 0 || $hold_misses > 0 || $slew_misses > 0} {
  # On the extracted wires: setup first, then hold with the delay cells. Cells that the repair leaves as they
  # were are locked while the new and resized ones are legalized, so the routed neighbourhood stays put.
  set masters [dict create]
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_design
  repair_timing -hold -hold_margin $hold_margin

  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set changed [expr {[llength [[block] getInsts]] - [dict size $masters]}]
  puts "ECO [llength $locked] cells locked, $changed new cells"
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
  global_route -end_incremental

  # INCREMENTAL DETAILED ROUTE
  detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $build_dir/8_eco_drc.rpt \
    -droute_time_limit $detail_route_time_limit \
    -verbose 1
  set antenna_count [check_antennas]
  puts "ANTENNA $antenna_count nets over the rules after the ECO"
} else {
  puts "ECO nothing to mend"
}

write_stage 8_eco

extracted_timing "after the ECO, extracted wires"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
report_design_area
report_cell_usage
