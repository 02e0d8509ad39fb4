source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_libraries
read_verilog $netlist_file
link_design $design_top
read_mode_sdc $sdc_file

# AREA
set site [[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] findSite asap7sc7p5t]
set row_height [expr {[$site getHeight] / 1000.0}]
set site_width [expr {[$site getWidth] / 1000.0}]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_growth [expr {$scan_growth + [master_area SDFH${drive}_ASAP7_75t_$vt] - $area}]
  }
}

# OUTLINE
# The scan flops replace the plain ones after this step, so their extra area is counted now.
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set core_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_sites [expr {round($core_rows * $row_height * $aspect_ratio / $site_width)}]
# From RTL freeze the outline is fixed; the synthesized area is then only reported against it.
if {[info exists frozen_core_rows]} {
  puts [format "OUTLINE the synthesized area asks for %d rows of %d sites; the frozen outline has %d rows of %d sites" \
    $core_rows $core_sites $frozen_core_rows $frozen_core_sites]
  set core_rows $frozen_core_rows
  set core_sites $frozen_core_sites
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "OUTLINE cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $scan_growth $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# MACRO GRID
# A macro's origin on a multiple of 2.16 um lies on a row edge (0.27 um) and puts its M4 pins on the M4 tracks (0.048 um).
set macro_step 2.16

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_to {value step} {
  return [expr {round($value / $step) * $step}]
}

# INPUT BUFFERS
# Slot 0 stands at the west. Each buffer keeps its pins on the west edge, facing its own channel.
set buffers [macros_of $buffer_master]
set buffer_width [expr {[[[lindex $buffers 0] getMaster] getWidth] / 1000.0}]
set buffer_height [expr {[[[lindex $buffers 0] getMaster] getHeight] / 1000.0}]
set buffer_pitch [snap_to [expr {$buffer_width + $buffer_channel}] $site_width]
set buffer_y [snap_down [expr {$core_top - $buffer_height}] $macro_step]
if {[llength $buffers] * $buffer_pitch > $core_width} {
  error "input buffer row ([llength $buffers] x $buffer_pitch um) is wider than the core ($core_width um)"
}
# The row stands in the middle of the core, so that the top corners, which have the fewest bumps around them,
# hold logic and not the macros, which draw twice the block's power density.
set buffer_offset [snap_down [expr {($core_width - [llength $buffers] * $buffer_pitch) / 2.0}] $macro_step]
foreach inst $buffers {
  set slot [lindex [name_indices [$inst getName]] end]
  set x [expr {$core_left + $buffer_offset + $buffer_pitch - $buffer_width + $slot * $buffer_pitch}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $buffer_y] -orientation R0 -exact
}

# PATH MEMORY
# Banks 0 and 1 stand at the west, banks 2 and 3 at the east, and the gap between them takes the south pins.
set path_rams [macros_of $path_master]
set path_width [expr {[[[lindex $path_rams 0] getMaster] getWidth] / 1000.0}]
set path_height [expr {[[[lindex $path_rams 0] getMaster] getHeight] / 1000.0}]
set path_pitch [snap_to [expr {$path_width + $path_channel}] $site_width]
set bank_count 4
set bank_macros [expr {[llength $path_rams] / $bank_count}]
set bank_width [expr {$bank_macros * $path_pitch}]
set path_y [expr {ceil($core_bottom / $macro_step - 1e-6) * $macro_step}]
set gap_left [expr {$core_left + 2 * $bank_width}]
set gap_right [expr {$core_right - 2 * $bank_width}]
if {$gap_right - $gap_left < 20.0} {
  error "the gap between path-memory banks 1 and 2 is [expr {$gap_right - $gap_left}] um"
}
foreach inst $path_rams {
  set indices [name_indices [$inst getName]]
  if {[llength $indices] >= 2} {
    lassign [lrange $indices end-1 end] bank macro
  } else {
    set bank [expr {[lindex $indices end] / $bank_macros}]
    set macro [expr {[lindex $indices end] % $bank_macros}]
  }
  set bank_left [expr {$bank < 2 ? $core_left + $bank * $bank_width : $core_right - ($bank_count - $bank) * $bank_width}]
  set x [expr {$bank_left + ($macro + 1) * $path_pitch - $path_width}]
  place_macro -macro_name [$inst getName] -location [list [snap_down $x $site_width] $path_y] -orientation R0 -exact
}
foreach inst [concat $buffers $path_rams] { $inst setPlacementStatus FIRM }

# KEEP-OUTS
# Rows stop short of every macro. Beside each macro's pin edge a strip is kept free through placement, so that the
# hold buffers that the macro inputs need after the clock tree find room right at the pins; placement releases it.
# The strips stop short of the end caps at the rows' ends.
set end_clearance [expr {$macro_halo + 0.27}]
foreach inst [concat $buffers $path_rams] {
  set box [$inst getBBox]
  set right [expr {[microns [$box xMin]] - $end_clearance}]
  set width [expr {$inst in $buffers ? $buffer_hold_strip : $path_hold_strip}]
  create_blockage -region [list [expr {$right - $width}] [microns [$box yMin]] $right [microns [$box yMax]]]
}

# PINS
proc place_column {ports layer x_edge y_first step} {
  set y $y_first
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x_edge $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

proc place_row {ports layer x_first y_edge step} {
  set x $x_first
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y_edge] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# The sample stream enters beside slot 0, where the sequencer sits, and the decisions leave at the same height east.
set stream_pitch 0.192
set sample_ports [concat [ports_matching smp_valid] [ports_matching smp_ready] [ports_matching smp_data*]]
set decision_ports [concat [ports_matching dec_valid] [ports_matching dec_ready] [ports_matching dec_data*]]
set stream_top [expr {$buffer_y - 2.0}]
place_column $sample_ports M4 0 [expr {$stream_top - [llength $sample_ports] * $stream_pitch}] $stream_pitch
place_column $decision_ports M4 $die_width [expr {$stream_top - [llength $decision_ports] * $stream_pitch}] $stream_pitch

# The pass-through bus crosses at the height of the path-memory row, on M6, in the same order on both edges.
set pass_in [ports_matching pt_in*]
set pass_out [ports_matching pt_out*]
set pass_pitch 0.128
set pass_first [expr {$path_y + ($path_height - [llength $pass_in] * $pass_pitch) / 2.0}]
place_column $pass_in M6 0 $pass_first $pass_pitch
place_column $pass_out M6 $die_width $pass_first $pass_pitch

# Ring, TAP, clocks, resets and scan come in through the gap in the path-memory row, clk at its middle.
set south_pitch 0.384
set ring_ports [concat [ports_matching ring_in*] [ports_matching ring_out*] ring_clk ring_rst_n]
set tap_ports {tck trst_n tms tdi tdo tdo_en}
set clock_ports {clk rst_n test_mode scan_en}
set scan_ports {}
foreach scan_in [ports_matching scan_in*] scan_out [ports_matching scan_out*] {
  lappend scan_ports $scan_in $scan_out
}
set south_ports [concat $ring_ports $tap_ports $clock_ports $scan_ports]
set clock_index [lsearch $south_ports clk]
set gap_middle [expr {($gap_left + $gap_right) / 2.0}]
place_row $south_ports M5 [expr {$gap_middle - $clock_index * $south_pitch}] 0 $south_pitch

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} { error "ports without a place: $unplaced" }

# PASS-THROUGH FENCES
# Stage 1 takes pt_in, stage 2 drives pt_out. Each stands in a fenced column above the path-memory row.
proc registers_fed_by {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[registers_fed_by [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

set stage_first {}
foreach port $pass_in {
  lappend stage_first {*}[registers_fed_by [[[block] findBTerm $port] getNet]]
}
set stage_second {}
foreach port $pass_out {
  set register [source_register [[[block] findBTerm $port] getNet]]
  if {$register ne ""} { lappend stage_second $register }
}
set stage_first [lsort -unique $stage_first]
set stage_second [lsort -unique $stage_second]
if {[llength $stage_first] != [llength $pass_in] || [llength $stage_second] != [llength $pass_out]} {
  error "pass-through registers: [llength $stage_first] in stage 1, [llength $stage_second] in stage 2"
}

set fence_row_count [expr {round(sqrt([llength $pass_in] * [master_area SDFHx1_ASAP7_75t_R] / $fence_density * 4.0) / $row_height)}]
set fence_height [expr {$fence_row_count * $row_height}]
set fence_width [snap_to [expr {[llength $pass_in] * [master_area SDFHx1_ASAP7_75t_R] / $fence_density / $fence_height}] $site_width]
set fence_bottom [expr {$path_y + ceil(($path_height + $macro_halo) / $row_height) * $row_height}]
foreach {stage registers fraction} [list 1 $stage_first [expr {1.0 / 3}] 2 $stage_second [expr {2.0 / 3}]] {
  set fence_left [snap_to [expr {$core_left + $fraction * $core_width - $fence_width / 2.0}] $site_width]
  set region [odb::dbRegion_create [block] pass_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fence_left] [dbu $fence_bottom] [dbu [expr {$fence_left + $fence_width}]] [dbu [expr {$fence_bottom + $fence_height}]]
  set group [odb::dbGroup_create $region pass_stage$stage]
  foreach inst $registers { $group addInst $inst }
  puts [format "FENCE pass_stage%d %d registers in %.2f x %.2f um at (%.2f, %.2f)" \
    $stage [llength $registers] $fence_width $fence_height $fence_left $fence_bottom]
}

# TAPS
# Taps every 25 um keep each cell within the kit's 30 um, and the end caps serve the short rows of the channels.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 2_floorplan
