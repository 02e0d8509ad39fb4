source [file join [file dirname [info script]] settings.tcl]

read_stage 2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# One 50 um array over the die, centred on it, shared by both rails: VDD and VSS alternate like a checkerboard, so
# neighbouring bumps are 50 um apart and each rail has about half of them.
set die [[block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

proc bump_positions {length pitch pad} {
  set best {}
  foreach centre [list [expr {$length / 2.0}] [expr {$length / 2.0 + $pitch / 2.0}]] {
    set first [expr {$centre - floor(($centre - $pad / 2.0) / $pitch) * $pitch}]
    set positions {}
    for {set position $first} {$position + $pad / 2.0 <= $length + 1e-6} {set position [expr {$position + $pitch}]} {
      lappend positions [expr {round($position * 1000) / 1000.0}]
    }
    if {[llength $positions] > [llength $best]} { set best $positions }
  }
  return $best
}

set bump_columns [bump_positions $die_width $bump_pitch $pad_size]
set bump_rows [bump_positions $die_height $bump_pitch $pad_size]
set bumps {}
for {set column 0} {$column < [llength $bump_columns]} {incr column} {
  for {set row 0} {$row < [llength $bump_rows]} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    lappend bumps [list $net [lindex $bump_columns $column] [lindex $bump_rows $row]]
  }
}
puts "BUMPS [llength [lsearch -all -index 0 $bumps VDD]] VDD and [llength [lsearch -all -index 0 $bumps VSS]] VSS on one $bump_pitch um array: x $bump_columns, y $bump_rows"

# CORE GRID
# The M8 and M9 straps are aligned to the first bump column and row. At their 6 um pitch a 16 um pad covers at
# least two whole straps of each net wherever it stands.
# Rails on M1 and M2, fine straps on M5 and M6 for the cells, M7 straps at their widest with a pair every 2 um,
# and on M8 and M9, which carry no signal, 2 um straps (their widest) 1 um apart (the wide-metal spacing), so
# that each rail covers a third of both layers.
set top_width 2.0
set top_spacing 1.0
set top_pitch [expr {2 * ($top_width + $top_spacing)}]
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set strap_x_offset [expr {fmod([lindex $bump_columns 0] - $top_width - $top_spacing / 2.0 - $core_left + 10 * $top_pitch, $top_pitch)}]
set strap_y_offset [expr {fmod([lindex $bump_rows 0] - $top_width - $top_spacing / 2.0 - $core_bottom + 10 * $top_pitch, $top_pitch)}]

# M5 STRAP OFFSET
# Routing keeps M5 out of a strip over each input buffer's pin edge (flow/route.tcl). The offset is chosen so
# that no M5 strap falls into that strip: the pair nearest to each pin edge lies over the macro, and the one west
# of it at least 3 um away, which also leaves the pins' escapes clear.
set fine_width 0.12
set fine_spacing 0.072
set fine_pitch 4.32
set pair_width [expr {2 * $fine_width + $fine_spacing}]
set pin_edges [lmap inst [macros_of $buffer_master] { expr {[microns [[$inst getBBox] xMin]] - $core_left} }]
set best_clearance -1.0
for {set step 0} {$step < round($fine_pitch / 0.012)} {incr step} {
  set centre [expr {$step * 0.012}]
  set clearance 1e9
  foreach edge $pin_edges {
    # Distance from the edge back to the east end of the nearest pair that ends west of it, and 0 for a pair
    # that crosses the edge or starts within 0.2 um east of it.
    set west [expr {$centre - $fine_width / 2.0}]
    set phase [expr {fmod($edge - $west + 100 * $fine_pitch, $fine_pitch)}]
    set distance [expr {$phase < $pair_width ? 0.0 : $phase - $pair_width}]
    if {$phase > $fine_pitch - 0.2} { set distance 0.0 }
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set fine_offset $centre
  }
}
puts [format "GRID M5 straps offset %.3f um, every input buffer pin edge at least %.2f um east of a pair" $fine_offset $best_clearance]

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $fine_width -spacing $fine_spacing -pitch $fine_pitch -offset $fine_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.456 -pitch 2.0 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $strap_y_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $strap_x_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's rules want 45 nm between V6 cuts and the default array puts them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays on 2 um straps break the wide-metal rules; a wider cut pitch keeps them legal.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros bring VDD and VSS on M4 rails across their whole width. An input buffer draws about three times
# the current per area of the logic around it, so M5 straps at 1.08 um cross its rails, and M6 straps at twice
# the core's density take the current up to M7. Over the path memory the M6 straps keep the core's pitch, since
# the pass-through runs on M6 there. The grids reach the macros' edges in y, so that the rails of the rows just
# below and above a macro keep their vias to the core's M5 straps.
define_pdn_grid -name buffer_macros -voltage_domains CORE -macro -cells [list $buffer_master] \
  -halo [list $macro_halo 0 $macro_halo 0] -grid_over_boundary
add_pdn_stripe -grid buffer_macros -layer M5 -width 0.216 -spacing 0.3 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid buffer_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.2
add_pdn_connect -grid buffer_macros -layers {M4 M5}
add_pdn_connect -grid buffer_macros -layers {M5 M6}
add_pdn_connect -grid buffer_macros -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name path_macros -voltage_domains CORE -macro -cells [list $path_master] \
  -halo [list $macro_halo 0 $macro_halo 0] -grid_over_boundary
add_pdn_stripe -grid path_macros -layer M5 -width 0.216 -spacing 0.3 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid path_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_connect -grid path_macros -layers {M4 M5}
add_pdn_connect -grid path_macros -layers {M5 M6}
add_pdn_connect -grid path_macros -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# POWER SOURCES
# Written for the sign-off's power.sources and for the drop estimate after placement. Each bump's pad feeds
# every M9 strap of its own net that it covers, at points 2 um apart along the strap inside the pad.
set source_step 2.0
set m9 [[ord::get_db_tech] findLayer M9]
proc net_straps {net_name layer} {
  set boxes {}
  foreach wire [[[block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} { continue }
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}
set sources_file [open $build_dir/power_sources.toml w]
puts $sources_file "# Generated by flow/pdn.tcl from the floorplan's bump grid and the M9 straps under each pad."
foreach bump $bumps {
  puts $sources_file [format "# bump %s at (%.3f, %.3f), pad %.1f um" {*}$bump $pad_size]
}
puts $sources_file "\[power\]"
foreach net {VDD VSS} {
  set straps [net_straps $net $m9]
  set points {}
  set vsrc [open $build_dir/bumps_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} { continue }
    set pad_left [expr {$x - $pad_size / 2.0}]
    set pad_right [expr {$x + $pad_size / 2.0}]
    set pad_bottom [expr {max($y - $pad_size / 2.0, [microns [$die yMin]])}]
    set pad_top [expr {min($y + $pad_size / 2.0, [microns [$die yMax]])}]
    set covered 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$left < $pad_left || $right > $pad_right} { continue }
      set strap_x [expr {($left + $right) / 2.0}]
      set first [expr {max($bottom, $pad_bottom) + $source_step / 2.0}]
      set last [expr {min($top, $pad_top) - $source_step / 2.0}]
      for {set point_y $first} {$point_y <= $last + 1e-6} {set point_y [expr {$point_y + $source_step}]} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        puts $vsrc [format "%.3f, %.3f, %.1f, %.3f" $strap_x $point_y $source_step \
          [expr {$net eq "VDD" ? $supply_voltage : 0.0}]]
      }
      incr covered
    }
    if {$covered == 0} { error "the $net bump at ($x, $y) covers no whole M9 strap of its net" }
  }
  close $vsrc
  puts "SOURCES $net: [llength $points] points under [llength [lsearch -all -index 0 $bumps $net]] bumps"
  puts $sources_file "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $sources_file

write_stage 3_pdn
