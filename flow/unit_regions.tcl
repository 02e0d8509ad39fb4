# SURVIVOR UNIT REGIONS
# The survivor units stand in two rows of four between the macro rows, around a central column that holds the
# selector, with the pass-through fences between the side columns and the centre. Each unit's region holds its
# registers, its phase update and the logic that feeds only them. The regions steer global placement alone and
# are removed after it, so that repair and clock buffers may go anywhere.

# The unit that owns each register: survivor unit or phase update of survivor index N.
proc unit_of_register {inst} {
  if {![is_register $inst]} { return "" }
  if {[regexp {^u_loop\.g_(unit|phase)\\\[(\d+)\\\]\.} [$inst getName] -> kind index]} { return $index }
  return ""
}

# Tags every cell in the fan-in cone of a unit's registers with that unit. A cell with one tag belongs to it.
proc unit_members {} {
  array set tags {}
  set members [dict create]
  foreach inst [[block] getInsts] {
    set unit [unit_of_register $inst]
    if {$unit eq ""} { continue }
    dict lappend members $unit $inst
    set stack [list $inst]
    while {[llength $stack] > 0} {
      set current [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set driver [net_driver $net]
        if {$driver eq "" || [string match "*dbBTerm*" $driver]} { continue }
        set source [$driver getInst]
        if {[is_register $source] || [[$source getMaster] isBlock] || [$source getGroup] ne "NULL"} { continue }
        set name [$source getName]
        if {[info exists tags($name)] && $unit in $tags($name)} { continue }
        lappend tags($name) $unit
        lappend stack $source
      }
    }
  }
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[info exists tags($name)] && [llength $tags($name)] == 1} {
      dict lappend members $tags($name) $inst
    }
  }
  return $members
}

proc create_unit_regions {unit_density} {
  set members [unit_members]
  set units [lsort -integer [dict keys $members]]
  set count [llength $units]
  if {$count == 0 || $count % 2 != 0} { error "survivor unit regions: [llength $units] units found" }

  # Band between the macro rows, and the pass-through fences that cut it at a third and two thirds.
  set core [[block] getCoreArea]
  set band_bottom [expr {[microns [[[lindex [macros_of $::path_master] 0] getBBox] yMax]] + $::macro_halo}]
  set band_top [expr {[microns [[[lindex [macros_of $::buffer_master] 0] getBBox] yMin]] - $::macro_halo}]
  set fences {}
  foreach region [[block] getRegions] {
    foreach box [$region getBoundaries] { lappend fences [microns [$box xMin]] [microns [$box xMax]] }
  }
  lassign [lsort -real $fences] west_fence_left west_fence_right east_fence_left east_fence_right

  # Each side column splits its width among its units. A region's height gives its unit the density asked for,
  # the upper row hangs from the band's top, the lower row stands on its bottom, and the channel between them
  # is left to the shared logic of the loop.
  set side_left [list [microns [$core xMin]] $west_fence_left]
  set side_right [list $east_fence_right [microns [$core xMax]]]
  set per_row [expr {$count / 2}]
  set per_side [expr {$per_row / 2}]
  set largest 0.0
  dict for {unit insts} $members {
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    dict set unit_area $unit $area
    set largest [expr {max($largest, $area)}]
  }
  set width [expr {min([lindex $side_left 1] - [lindex $side_left 0], [lindex $side_right 1] - [lindex $side_right 0]) / $per_side}]
  set height [expr {$largest / $unit_density / $width}]
  if {2 * $height > $band_top - $band_bottom} {
    error [format "survivor unit regions of %.1f um need more than the band's %.1f um" $height [expr {$band_top - $band_bottom}]]
  }
  set slot 0
  foreach unit $units {
    set row [expr {$slot / $per_row}]
    set position [expr {$slot % $per_row}]
    if {$position < $per_side} {
      set x0 [expr {[lindex $side_left 0] + $position * $width}]
    } else {
      set x0 [expr {[lindex $side_right 1] - ($per_row - $position) * $width}]
    }
    set y0 [expr {$row == 0 ? $band_top - $height : $band_bottom}]
    set region [odb::dbRegion_create [block] survivor_unit$unit]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu [expr {$x0 + $width}]] [dbu [expr {$y0 + $height}]]
    set group [odb::dbGroup_create $region survivor_unit$unit]
    foreach inst [dict get $members $unit] { $group addInst $inst }
    puts [format "REGION survivor_unit%d %d cells, %.0f um2 in %.1f x %.1f um at (%.1f, %.1f), %.0f%%" \
      $unit [llength [dict get $members $unit]] [dict get $unit_area $unit] $width $height $x0 $y0 \
      [expr {100.0 * [dict get $unit_area $unit] / ($width * $height)}]]
    incr slot
  }
}

proc remove_unit_regions {} {
  foreach group [[block] getGroups] {
    if {![string match survivor_unit* [$group getName]]} { continue }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}
