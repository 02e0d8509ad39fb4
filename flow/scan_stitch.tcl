# SCAN FLOPS
# Each scan flop with its place after the first global placement and its clock port.
set scan_flops {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  lappend scan_flops [list $inst [microns $x] [microns $y] [register_clock $inst]]
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chains} { error "only $flop_count scan flops for $scan_chains chains" }

# ORDER
# The flops are cut into as many vertical strips as chains, equal in count, west to east. Within a strip each
# clock's flops are walked up and down in narrow columns, an even number of them, so that a chain starts and
# ends near the south edge where the scan ports are.
proc serpentine {flops column_count} {
  set flops [lsort -real -index 1 $flops]
  set per_column [expr {int(ceil([llength $flops] / double($column_count)))}]
  set order {}
  for {set column 0} {$column < $column_count} {incr column} {
    set members [lrange $flops [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -real -increasing -index 2 $members]
    } else {
      lappend order {*}[lsort -real -decreasing -index 2 $members]
    }
  }
  return $order
}

set by_x [lsort -real -index 1 $scan_flops]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
  set strip [lrange $by_x $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]
  set strip_width [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
  set column_count [expr {max(2, 2 * int(round($strip_width / 7.0)))}]
  set order {}
  foreach clock $scan_domains {
    set members [lsearch -all -inline -exact -index 3 $strip $clock]
    if {[llength $members] > 0} { lappend order {*}[serpentine $members $column_count] }
  }
  if {[llength $order] != $length} { error "chain $chain: [expr {$length - [llength $order]}] flops on no scan clock" }

  lappend chains $order
}

# SYNCHRONIZERS AT CLOCK CHANGES
# A synchronizer's first stage may feed only the next flop of its own clock: never a lockup latch or a scan
# output. Where one is the last flop of its clock in a chain, it changes places with the nearest flop of that
# clock that is no first stage; where its chain has none, it moves to the head of that clock's flops in the
# chain that has most of them.
proc clock_ends {order} {
  set ends {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set next [lindex $order [expr {$index + 1}]]
    if {$next eq "" || [lindex $next 3] ne [lindex $order $index 3]} { lappend ends $index }
  }
  return $ends
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  # From the chain's end backwards, so that a flop moved away leaves the earlier places as they were.
  foreach end [lreverse [clock_ends $order]] {
    set last [lindex $order $end]
    set clock [lindex $last 3]
    if {![is_first_stage [lindex $last 0] $clock]} { continue }
    set swapped 0
    for {set index [expr {$end - 1}]} {$index >= 0 && [lindex $order $index 3] eq $clock} {incr index -1} {
      set other [lindex $order $index]
      if {![is_first_stage [lindex $other 0] $clock]} {
        set order [lreplace $order $index $index $last]
        set order [lreplace $order $end $end $other]
        set swapped 1
        break
      }
    }
    if {$swapped} { continue }
    set best -1
    set best_count 0
    for {set target 0} {$target < $scan_chains} {incr target} {
      if {$target == $chain} { continue }
      set count [llength [lsearch -all -exact -index 3 [lindex $chains $target] $clock]]
      if {$count > $best_count} {
        set best $target
        set best_count $count
      }
    }
    if {$best < 0} { error "no chain takes the synchronizer stage [[lindex $last 0] getName]" }
    set order [lreplace $order $end $end]
    set target_order [lindex $chains $best]
    set head [lsearch -exact -index 3 $target_order $clock]
    lset chains $best [linsert $target_order $head $last]
    puts "SCAN [[lindex $last 0] getName] moves from chain $chain to chain $best"
  }
  lset chains $chain $order
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  foreach end [clock_ends $order] {
    if {[is_first_stage [lindex $order $end 0] [lindex $order $end 3]]} {
      error "chain $chain: the synchronizer stage [[lindex $order $end 0] getName] ends its clock's flops"
    }
  }
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  $inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $inst setPlacementStatus PLACED
}

# The ports are declared in the RTL with the outputs tied low. The tie and its buffers go once the output has a chain.
proc release_port {port_name} {
  set bterm [[block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      set driver [net_driver $net]
      odb::dbNet_destroy $net
      if {$driver eq "" || [string match "*dbBTerm*" $driver]} { break }
      set inst [$driver getInst]
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set net [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
    }
  }
  return $bterm
}

set lockup [[ord::get_db] findMaster $lockup_master]
set latch_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set scan_in [[block] findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach entry $order {
    lassign $entry inst x y clock
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      set latch [odb::dbInst_create [block] $lockup scan_lockup_$latch_count]
      incr latch_count
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[[lindex $previous 0] findITerm CLK] getNet]
      place_between $latch [lindex $previous 0] $inst
      set net [output_net $latch Q]
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous $entry
  }
  [release_port "scan_out\[$chain\]"] connect $net
  puts [format "SCAN chain %2d: %5d flops, %s" $chain [llength $order] [lsort -unique [lmap entry $order {lindex $entry 3}]]]
}
puts "SCAN $scan_chains chains of $flop_count flops, $latch_count lockup latches"

# SCAN ENABLE TREE
# The enable reaches every scan flop. Leaf buffers each drive up to 32 neighbouring flops of one strip, and
# a second level drives up to 16 leaves; the port drives the second level.
proc buffer_group {master loads name} {
  set buffer [odb::dbInst_create [block] $master $name]
  set net [odb::dbNet_create [block] ${name}_out]
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set scan_enable [[[block] findBTerm scan_en] getNet]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set leaf_inputs {}
foreach order $chains {
  set enables [lmap entry $order { [lindex $entry 0] findITerm SE }]
  for {set first 0} {$first < [llength $enables]} {incr first 32} {
    lappend leaf_inputs [buffer_group $leaf_master [lrange $enables $first [expr {$first + 31}]] scan_enable_leaf_[llength $leaf_inputs]]
  }
}
set branch_count 0
for {set first 0} {$first < [llength $leaf_inputs]} {incr first 16} {
  set branch_input [buffer_group $branch_master [lrange $leaf_inputs $first [expr {$first + 15}]] scan_enable_branch_$branch_count]
  $branch_input connect $scan_enable
  incr branch_count
}
puts "SCAN enable tree: [llength $leaf_inputs] leaf buffers under $branch_count branch buffers"
global_connect
