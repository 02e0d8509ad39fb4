source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] unit_regions.tcl]

read_stage 4_scan.odb
read_mode_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# GLOBAL PLACEMENT
# Without the unit regions the placer spread one unit's stage-3 path over the whole die height (run placement-4).
set place_density 0.62
create_unit_regions $unit_density
global_placement -timing_driven -density $place_density
remove_unit_regions

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
# The lockup latches exist only now, so their exceptions are read again.
read_mode_sdc $sdc_file

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its load and drive are the cell's and not the
# logic's behind it. This comes after the stitching, which connects the scan outputs.
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# The strips beside the macro pins are free now for the hold buffers of the later steps.
foreach blockage [[block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
check_placement

# TIMING
estimate_parasitics -placement
puts "TIMING slow corner, 5% derates, ideal clocks"
report_wns -max
report_tns -max
report_checks -path_delay max -scenes slow -format end -group_path_count 5

# UTILIZATION BY BAND
# North band: the input-buffer row. South band: the path-memory row. Survivor band: the logic between them.
set core [[block] getCoreArea]
set north_bottom [microns [[[lindex [macros_of $buffer_master] 0] getBBox] yMin]]
set south_top [microns [[[lindex [macros_of $path_master] 0] getBBox] yMax]]
set bands [list \
  north [list $north_bottom [microns [$core yMax]]] \
  survivor [list $south_top $north_bottom] \
  south [list [microns [$core yMin]] $south_top]]
set cell_area [dict create north 0.0 survivor 0.0 south 0.0]
set macro_area [dict create north 0.0 survivor 0.0 south 0.0]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
  dict for {band limits} $bands {
    if {$y >= [lindex $limits 0] && $y < [lindex $limits 1]} {
      if {[[$inst getMaster] isBlock]} {
        dict set macro_area $band [expr {[dict get $macro_area $band] + $area}]
      } else {
        dict set cell_area $band [expr {[dict get $cell_area $band] + $area}]
      }
    }
  }
}
dict for {band limits} $bands {
  set band_area [expr {([lindex $limits 1] - [lindex $limits 0]) * [microns [$core dx]]}]
  set free_area [expr {$band_area - [dict get $macro_area $band]}]
  puts [format "UTILIZATION %-8s band y %.1f to %.1f um: cells %.0f um2 in %.0f um2 beside the macros, %.1f%%" \
    $band {*}$limits [dict get $cell_area $band] $free_area [expr {100.0 * [dict get $cell_area $band] / $free_area}]]
}

# CONGESTION
# The pass-through runs on M6 over the path-memory row, where fewer buses run than over the input buffers.
# The map shows each layer's share of its tracks by band and the busiest layer of each 5 um tile.
global_route -allow_congestion -congestion_report_file $build_dir/5_place_congestion.rpt -verbose
write_global_route_segments $build_dir/5_place.segments
set die [[block] getDieArea]
puts [exec python3 $repo_dir/scripts/congestion_map.py $build_dir/5_place.segments \
  --die [microns [$die dx]] [microns [$die dy]] --bands $south_top $north_bottom \
  --image $build_dir/5_place_congestion.png]

# IR DROP ESTIMATE
# Each macro at its full-rate figure and the logic's share spread over the cells by area. The sources are the
# sign-off's, points along the M9 straps under each bump's pad.
set logic_area 0.0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set logic_area [expr {$logic_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1.0e6}]
  }
}
set power_total 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $buffer_master} {
    set power [expr {$buffer_macro_mw * 1e-3}]
  } elseif {[$master getName] eq $path_master} {
    set power [expr {$path_macro_mw * 1e-3}]
  } else {
    set power [expr {$logic_estimate_mw * 1e-3 * [$master getWidth] * [$master getHeight] / 1.0e6 / $logic_area}]
  }
  set power_total [expr {$power_total + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power -corner slow
}
puts [format "IR estimated power %.1f mW at %.2f V" [expr {$power_total * 1e3}] $supply_voltage]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.vsrc \
    -voltage_file $build_dir/5_place_ir_$net.csv
  puts [exec python3 $repo_dir/scripts/drop_map.py $build_dir/5_place_ir_$net.csv --net $net \
    --sources $build_dir/power_sources.toml --die [microns [$die dx]] [microns [$die dy]] \
    --supply $supply_voltage --pad $pad_size --image $build_dir/5_place_drop_$net.png]
}

write_stage 5_place
