source [file join [file dirname [info script]] settings.tcl]

read_stage 5_place.odb
read_mode_sdc $sdc_file
set_parasitics
set_dont_use $dont_use_cells

# MACRO CLOCK PINS
# The tree builder would put the 24 macros on a macro tree of their own, clocked well before the registers,
# which costs hold buffers on every macro input. Their clock pins leave the clock net now and join the
# register tree once it stands.
set macro_clock_pins {}
foreach inst [concat [macros_of $buffer_master] [macros_of $path_master]] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_names} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "CTS [llength $macro_clock_pins] macro clock pins taken off their clock nets"

# TREES
# One tree for each of clk, ring_clk and tck, of buffers only, with the skew bounded so that the builder does
# not spend it on data paths: the port registers must arrive within 30 ps of the mean.
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer \
  -no_inverters \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# CLOCK PORT BUFFERS (1.25 GHz grade)
# The tree builder places each root buffer where its tree needs it, which can be 100 um from the clock's pin.
# A timing model gives its clock pin one capacitance, so a chip's driver then pays for all of that port net,
# which its resistance partly hides in flat timing, and the model clocks the registers late. With
# CLOCK_PORT_BUFFERS set, a buffer at each clock's pin drives the builder's root, so that the port net is a
# few microns long. The 1.175 GHz block is frozen as released and leaves it unset.
if {[info exists ::env(CLOCK_PORT_BUFFERS)] && $::env(CLOCK_PORT_BUFFERS) eq "1"} {
  set port_buffer_master [[ord::get_db] findMaster $clock_root_buffer]
  set core [[block] getCoreArea]
  foreach clock_port {clk ring_clk tck} {
    set bterm [[block] findBTerm $clock_port]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} { error "clock port $clock_port drives [llength $loads] pins, not one root" }
    set root_pin [lindex $loads 0]
    set buffer_name clkbuf_port_$clock_port
    set buffer [odb::dbInst_create [block] $port_buffer_master $buffer_name]
    set net [odb::dbNet_create [block] ${buffer_name}_out]
    $net setSigType CLOCK
    $root_pin disconnect
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $root_pin connect $net
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$port_buffer_master getWidth] / 2}]
    if {[$pin_box yMax] <= [$core yMin]} {
      set y [$core yMin]
    } elseif {[$pin_box yMin] >= [$core yMax]} {
      set y [expr {[$core yMax] - [$port_buffer_master getHeight]}]
    } else {
      error "clock port $clock_port is not on the bottom or top edge"
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "CTS %s at the pin of %s drives %s" $buffer_name $clock_port [[$root_pin getInst] getName]]
  }
}

# The platform's setRC gives clock wires a blend of layers; the tree's wires are estimated on M5.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HANG THE MACROS ON THE REGISTER TREE
# Each macro gets a clock buffer of its own at its clock pins, fed from the net that feeds the nearest leaf
# buffer of its clock. It stands beside that leaf as a sibling, so the macro is clocked with the registers
# around it. Leaves behind the BIST clock gate are left out, since that clock stops outside a BIST run.
proc ungated_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

proc leaf_buffers {clock} {
  set leaves {}
  foreach inst [[block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { continue }
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
        set drives_registers 1
        break
      }
    }
    if {!$drives_registers || [ungated_root $inst] ne $clock} { continue }
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
  return $leaves
}

set macro_pins [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend macro_pins [[$iterm getInst] getName] [list $iterm [net_source_port $net_name]]
}
set macro_buffer_master [[ord::get_db] findMaster $clock_leaf_buffer]
set macro_index 0
dict for {macro_name entries} $macro_pins {
  set clock [lindex $entries 0 1]
  if {![info exists leaves($clock)]} { set leaves($clock) [leaf_buffers $clock] }
  if {[llength $leaves($clock)] == 0} { error "no leaf buffer of $clock for $macro_name" }
  lassign [[lindex $entries 0 0] getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves($clock) {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set buffer_name clkbuf_macro_$macro_index
  incr macro_index
  set buffer [odb::dbInst_create [block] $macro_buffer_master $buffer_name]
  set net [odb::dbNet_create [block] ${buffer_name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net
  foreach entry $entries { [lindex $entry 0] connect $net }
  # A little west of the pins, in the free strip of the pin channel.
  $buffer setLocation [expr {$x - [dbu 1.5]}] $y
  $buffer setPlacementStatus PLACED
  puts [format "CTS %s on %s, beside leaf %s %.1f um away" $macro_name [$parent_net getName] [$best getName] [microns $best_distance]]
}
global_connect
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS WITH THE TREE
# The port budgets count from the mean clock arrival at the registers, so the SDC is read again now that the
# tree gives real arrivals.
read_mode_sdc $sdc_file

puts "TIMING after the tree, before repair"
report_wns -max
report_tns -max
report_worst_slack -min
report_clock_skew
report_clock_latency

# SETUP REPAIR
# Rebuffering for setup may hang far loads on a small cell, as it did on the scan enable tree. A design
# repair after it holds every net to Liberty's slew and capacitance limits again.
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement

# HOLD REPAIR
# The delay cells are barred from synthesis and placement, and allowed here only.
estimate_parasitics -placement
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# TIMING
estimate_parasitics -placement
puts "TIMING slow corner setup, fast corner hold, propagated clocks, 5% derates"
report_wns -max
report_tns -max
report_wns -min
report_tns -min
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_clock_skew
report_clock_latency
report_design_area
report_cell_usage

write_stage 6_cts
