source [file join [file dirname [info script]] .. flow settings.tcl]

read_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$build_dir/5_place.odb"}]

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

set core [[block] getCoreArea]
set die [[block] getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# OUTLINE AND UTILIZATION
set aspect [expr {$core_width / $core_height}]
check outline [expr {abs($aspect - $aspect_ratio) <= 0.02 * $aspect_ratio}] \
  [format "core %.2f x %.2f um, %.3f:1 east-west" $core_width $core_height $aspect]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline is sized at 62% before scan, repair and taps; these may add up to a sixth more.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check utilization [expr {$utilization >= $target_utilization - 0.03 && $utilization <= $target_utilization * 7 / 6}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]

# MACROS
set buffers [macros_of $buffer_master]
set path_rams [macros_of $path_master]
check macro_count [expr {[llength $buffers] == 12 && [llength $path_rams] == 12 && [llength $macros] == 24}] \
  "[llength $buffers] input buffers, [llength $path_rams] path-memory macros, [llength $macros] macros"

# Pins sit on the west edge of the master, so R0 and MX keep them facing west.
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} { lappend wrong "[$inst getName] [$inst getOrient]" }
}
check macro_orientation [expr {[llength $wrong] == 0}] "pins facing west: [expr {[llength $wrong] ? $wrong : {all 24}}]"

set previous -1
set ordered 1
set at_north 1
foreach inst $buffers {
  set box [$inst getBBox]
  if {[$box xMin] <= $previous} { set ordered 0 }
  set previous [$box xMin]
  if {[$core yMax] - [$box yMax] > [dbu 2.16]} { set at_north 0 }
}
check buffer_row [expr {$ordered && $at_north}] "input buffers along the north edge, slot 0 at the west"

set previous -1
set ordered 1
set at_south 1
foreach inst $path_rams {
  set box [$inst getBBox]
  if {[$box xMin] <= $previous} { set ordered 0 }
  set previous [$box xMin]
  if {[$box yMin] - [$core yMin] > [dbu 2.16]} { set at_south 0 }
}
set gap [expr {[microns [[[lindex $path_rams 6] getBBox] xMin]] - [microns [[[lindex $path_rams 5] getBBox] xMax]]}]
check path_row [expr {$ordered && $at_south && $gap >= 20.0}] \
  [format "path memory along the south edge, bank 0 at the west, %.1f um gap between banks 1 and 2" $gap]

# KEEP-OUTS
set intruders 0
set halo [dbu $macro_halo]
set cells_by_row [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro or its $macro_halo um halo"

# PINS
proc port_side {name} {
  set bterm [[block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return {none none 0} }
  set box [lindex [$pin getBoxes] 0]
  set die [[block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + [dbu 0.5]} {
    set side west
  } elseif {$x >= [$die xMax] - [dbu 0.5]} {
    set side east
  } elseif {$y <= [$die yMin] + [dbu 0.5]} {
    set side south
  } elseif {$y >= [$die yMax] - [dbu 0.5]} {
    set side north
  } else {
    set side inside
  }
  return [list $side [[$box getTechLayer] getName] [microns $y]]
}

set rules {
  smp_*      west  M4
  pt_in*     west  M6
  dec_*      east  M4
  pt_out*    east  M6
  ring_*     south M5
  tck        south M5
  trst_n     south M5
  tms        south M5
  tdi        south M5
  tdo*       south M5
  scan_*     south M5
  test_mode  south M5
  clk        south M5
  rst_n      south M5
}
set misplaced {}
set port_count 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr port_count
  set rule ""
  foreach {pattern side layer} $rules {
    if {[string match $pattern $name]} { set rule [list $side $layer]; break }
  }
  lassign [port_side $name] actual_side actual_layer
  if {$rule eq "" || $actual_side ne [lindex $rule 0] || $actual_layer ne [lindex $rule 1]} {
    lappend misplaced "$name ($actual_side $actual_layer)"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "$port_count ports by edge and layer[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 9]" : ""}]"

set uneven 0
set high 0
foreach in_port [ports_matching pt_in*] out_port [ports_matching pt_out*] {
  set y_in [lindex [port_side $in_port] 2]
  set y_out [lindex [port_side $out_port] 2]
  if {abs($y_in - $y_out) > 0.2} { incr uneven }
  if {$y_in > [microns [$die dy]] / 2} { incr high }
}
check pass_through_height [expr {$uneven == 0 && $high == 0}] \
  "pt_in in the lower west edge and pt_out at the same height east ($uneven bits apart, $high bits high)"

# ROUTING LAYERS
set limits [open $repo_dir/signoff/$grade.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> limit_top
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> limit_supply
set top_route [lindex [split $signal_layers -] end]
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check routing_layers [expr {$top_route eq $limit_top && $top_signal_layer eq $limit_top && $limit_supply in $supply_layers}] \
  "signals up to $top_route against the limit $limit_top, supply straps on $supply_layers against $limit_supply"

# PASS-THROUGH FENCES
foreach stage {1 2} {
  set group [[block] findGroup pass_stage$stage]
  if {$group eq "NULL"} {
    check pass_stage$stage 0 "no fence"
    continue
  }
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  set members [$group getInsts]
  set registers [llength [lmap inst $members { if {[is_register $inst]} { set inst } else { continue } }]]
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr outside
    }
  }
  check pass_stage$stage [expr {$registers == [llength [ports_matching pt_in*]] && $outside == 0}] \
    [format "%d registers and %d other cells, %d outside the fence at x %.1f um" \
      $registers [expr {[llength $members] - $registers}] $outside [microns [$fence xMin]]]
}

# SCAN CHAINS
set scan_total 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_total }
}
set lengths {}
set in_chains 0
set missing_latches 0
set extra_latches 0
set bad_ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] elements ends_at_port
  set flops 0
  set previous_clock ""
  set latch_seen 0
  foreach inst $elements {
    if {[[$inst getMaster] getName] eq $lockup_master} {
      set latch_seen 1
      continue
    }
    incr flops
    set clock [register_clock $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$latch_seen} { incr missing_latches }
    if {$previous_clock ne "" && $clock eq $previous_clock && $latch_seen} { incr extra_latches }
    set previous_clock $clock
    set latch_seen 0
  }
  set last [lindex $elements end]
  if {!$ends_at_port || $last eq "" || [is_first_stage $last [register_clock $last]]} { lappend bad_ends $chain }
  lappend lengths $flops
  incr in_chains $flops
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check scan_chains [expr {$scan_total > 0 && $in_chains == $scan_total && [llength $bad_ends] == 0}] \
  "$in_chains of $scan_total scan flops in $scan_chains chains; chains not ending on their own port or ending on a synchronizer: [expr {[llength $bad_ends] ? $bad_ends : {none}}]"
check scan_balance [expr {$shortest > 0 && $longest <= $shortest * (1 + $scan_balance_pct / 100.0)}] \
  "longest $longest, shortest $shortest, limit $scan_balance_pct%"
check lockup_latches [expr {$missing_latches == 0 && $extra_latches == 0}] \
  "$missing_latches clock changes without a lockup latch, $extra_latches latches without a clock change"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
