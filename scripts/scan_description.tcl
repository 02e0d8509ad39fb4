source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.odb"}]
set output $::env(SCAN_DESCRIPTION)
set table_output $::env(SCAN_TABLE)
set mode_sdcs [dict create shift $::env(SHIFT_SDC) capture $::env(CAPTURE_SDC)]

read_design $layout

# TRACE
# Buffers and delay cells pass a chain or a clock as it is, inverters invert it.
proc inversion {master} {
  if {[regexp {^(BUF|HB)} $master]} { return 0 }
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  return ""
}

proc is_scan_flop {master} {
  return [string match SDFH* $master]
}

proc is_lockup {master} {
  return [regexp {^DLLx\d+_} $master]
}

# The chain elements that a net reaches through buffers and inverters, each with the inversion on its way.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([is_scan_flop $master] && $pin eq "SI") || ([is_lockup $master] && $pin eq "D")} {
        lappend found [list $inst $inverted]
        continue
      }
      set step [inversion $master]
      if {$step eq "" || $pin ne "A"} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} { continue }
      dict set seen [$output getName] 1
      lappend queue [list $output [expr {$inverted ^ $step}]]
    }
  }
  return $found
}

# The inversion from a net to a port, or nothing where the port is not reached.
proc port_inversion {net port_name} {
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return $inverted }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} { continue }
      set inst [$iterm getInst]
      set step [inversion [[$inst getMaster] getName]]
      if {$step eq ""} { continue }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue [list $output [expr {$inverted ^ $step}]] }
    }
  }
  return ""
}

# The clock port behind a clock pin and the inversion on the way, through the tree's buffers, inverters and
# clock gates. Nets already traced are remembered, since every leaf net serves many flops.
set clock_of_net [dict create]

proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set name [$net getName]
  if {[dict exists $::clock_of_net $name]} { return [dict get $::clock_of_net $name] }
  set result {}
  set driver [net_driver $net]
  if {$driver ne ""} {
    if {[string match "*dbBTerm*" $driver]} {
      set result [list [$driver getName] 0]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master]} {
        set result [clock_source [$inst findITerm CLK]]
      } elseif {[set step [inversion $master]] ne ""} {
        set upstream [clock_source [$inst findITerm A]]
        if {[llength $upstream] == 2} { set result [list [lindex $upstream 0] [expr {[lindex $upstream 1] ^ $step}]] }
      }
    }
  }
  dict set ::clock_of_net $name $result
  return $result
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# CHAINS
set chain_count [llength [ports_matching {scan_in*}]]
if {$chain_count == 0} { error "the layout has no scan_in port" }
if {[llength [ports_matching {scan_out*}]] != $chain_count} { error "scan_in and scan_out differ in width" }

set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} { error "scan_in\[$chain\] is not connected" }
  set parity 0
  set position 0
  set elements {}
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} { break }
    if {[llength $loads] > 1} {
      error "chain $chain forks after $position flops into [lmap load $loads { plain_name [lindex $load 0] }]"
    }
    lassign [lindex $loads 0] inst inverted
    set name [plain_name $inst]
    if {[dict exists $on_chain $name]} { error "chain $chain reaches $name a second time" }
    dict set on_chain $name $chain
    set parity [expr {$parity ^ $inverted}]
    set master [[$inst getMaster] getName]
    set clock [clock_source [$inst findITerm CLK]]
    if {[llength $clock] != 2} { error "chain $chain: the clock of $name reaches no port" }
    lassign $clock clock_port clock_inverted
    if {[is_scan_flop $master]} {
      incr position
      lappend elements [list flop $position $name $master $clock_port [expr {$clock_inverted ? "fall" : "rise"}] $parity]
      set parity [expr {$parity ^ 1}]
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend elements [list lockup $position $name $master $clock_port [expr {$clock_inverted ? "high" : "low"}] $parity]
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} { error "chain $chain stops at the unconnected output of $name" }
  }
  set end [port_inversion $net "scan_out\[$chain\]"]
  if {$end eq ""} { error "chain $chain ends after $position flops on a net that does not reach scan_out\[$chain\]" }
  lappend chains [list $position [expr {$parity ^ $end}] $elements]
}

set off_chain 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop [[$inst getMaster] getName]] && ![dict exists $on_chain [plain_name $inst]]} {
    if {$off_chain == 0} { puts "scan flop on no chain: [plain_name $inst]" }
    incr off_chain
  }
}
if {$off_chain > 0} { error "$off_chain scan flops are on no chain" }

# PROTOCOL
# Clocks and held ports of the shift and capture modes, as their constraints state them, and the ports that
# the tester holds in a mode although its constraints time them.
proc mode_protocol {sdc_file {tester_held {}}} {
  set file [open $sdc_file]
  # The grade's clk period, which the constraints take from CLK_PERIOD_PS, is written in.
  set text [string map [list {$clk_period} $::env(CLK_PERIOD_PS)] [read $file]]
  close $file
  set clocks {}
  set held {}
  set timed {}
  foreach line [split $text \n] {
    if {[regexp {^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)(?:\s+-waveform\s+\{(\S+)\s+(\S+)\})?\s+\[get_ports\s+(\S+)\]} \
          $line -> name period rise fall port]} {
      if {$rise eq ""} {
        set rise 0
        set fall [format %g [expr {$period / 2.0}]]
      }
      lappend clocks [format {{"port": "%s", "period_ps": %s, "rise_ps": %s, "fall_ps": %s}} $port $period $rise $fall]
    } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
      lappend held [format {"%s": %s} $port $value]
    } elseif {[regexp {^set_input_delay\s.*-max\s.*\[get_ports\s+(\S+)\]} $line -> port]} {
      lappend timed $port
    }
  }
  if {[llength $clocks] == 0 || [llength $held] == 0} { error "$sdc_file gives no clock or no held port" }
  dict for {port value} $tester_held {
    if {$port ni $timed} { error "$sdc_file has no input delay on $port, which the tester holds at $value" }
    lappend held [format {"%s": %s} $port $value]
  }
  return [format {{"constraints": "%s", "clocks": [%s], "case": {%s}}} [file tail $sdc_file] [join $clocks {, }] [join $held {, }]]
}

# WRITE
set file [open $output w]
puts $file "\{"
puts $file {  "generated": "by scripts/scan_description.tcl from the final layout; do not edit",}
puts $file [format {  "design": "%s",} $design_top]
puts $file [format {  "layout": "%s",} [file tail $layout]]
# The shift constraints time scan_en from its port, so that its fall before a capture is checked, but it is
# held at 1 through a load and still belongs with the shift mode's held ports.
puts $file [format {  "shift": %s,} [mode_protocol [dict get $mode_sdcs shift] {scan_en 1}]]
puts $file [format {  "capture": %s,} [mode_protocol [dict get $mode_sdcs capture]]]
puts $file {  "held": {"test_mode": 1, "trst_n": 0, "tms": 1},}
puts $file {  "held_in_shift": {"rst_n": 1, "ring_rst_n": 1},}
puts $file {  "chains": [}
set flop_total 0
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] length inverted elements
  set lockups [llength [lsearch -all -index 0 $elements lockup]]
  set clocks {}
  foreach element $elements {
    if {[lindex $element 0] eq "flop" && [lindex $clocks end] ne [lindex $element 4]} { lappend clocks [lindex $element 4] }
  }
  incr flop_total $length
  incr lockup_total $lockups
  puts $file "    \{"
  puts $file [format {      "chain": %d, "scan_in": "scan_in[%d]", "scan_out": "scan_out[%d]", "length": %d, "lockups": %d, "inverted": %d,} \
    $chain $chain $chain $length $lockups $inverted]
  puts $file [format {      "clocks": [%s],} [join [lmap clock $clocks { format {"%s"} $clock }] {, }]]
  puts $file {      "elements": [}
  set last [expr {[llength $elements] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $elements $index] kind position name master clock edge polarity
    set phase [expr {$kind eq "flop" ? "edge" : "open"}]
    puts $file [format {        {"kind": "%s", "position": %d, "instance": "%s", "cell": "%s", "clock": "%s", "%s": "%s", "polarity": %d}%s} \
      $kind $position $name $master $clock $phase $edge $polarity [expr {$index < $last ? "," : ""}]]
  }
  puts $file "      \]"
  puts $file [expr {$chain < $chain_count - 1 ? "    \}," : "    \}"}]
  puts [format "chain %2d: %5d flops, %d lockup latches, clocks %s, scan_out %s" \
    $chain $length $lockups [join $clocks ,] [expr {$inverted ? "inverted" : "not inverted"}]]
}
puts $file "  \]"
puts $file "\}"
close $file

# CHAIN TABLE
# The table of the test notes, which the sign-off holds equal to the committed copy.
set file [open $table_output w]
puts $file ".. Written by scripts/scan_description.tcl from the final layout, with the scan description."
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
foreach heading {Chain {Scan input} {Scan output} Flops Clocks {Lockup latch} {Output inverted}} {
  puts $file "   [expr {$heading eq "Chain" ? "*" : " "}] - $heading"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] length inverted elements
  set clocks {}
  set lockups {}
  foreach element $elements {
    lassign $element kind position name master clock
    if {$kind eq "lockup"} {
      lappend lockups "``$name`` after flop $position"
    } elseif {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
  }
  puts $file "   * - $chain"
  puts $file "     - ``scan_in\[$chain\]``"
  puts $file "     - ``scan_out\[$chain\]``"
  puts $file "     - [format %s $length]"
  puts $file "     - [join [lmap clock $clocks { format ``%s`` $clock }] {, then }]"
  puts $file "     - [expr {[llength $lockups] ? [join $lockups {, }] : "none"}]"
  puts $file "     - [expr {$inverted ? "yes" : "no"}]"
}
close $file
puts "scan description: $chain_count chains, $flop_total flops, $lockup_total lockup latches, written to $output"
