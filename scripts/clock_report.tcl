source [file join [file dirname [info script]] .. flow settings.tcl]

# SETTINGS
set layout_file [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$build_dir/reports/clock_report.txt"}]
set modes {func shift capture mbist}
set corners {slow typical fast}
set corner_files {slow SS typical TT fast FF}
set script [file normalize [info script]]

# CLOCK NETWORK
# Every pin from the clock ports down to the clock pins of registers, latches and macros, through buffers,
# inverters and clock gates.
proc clock_tree_pins {} {
  set pins {}
  set sinks {}
  foreach port {clk ring_clk tck} {
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          lappend pins [list $port [$inst getName]/$pin]
          continue
        }
        if {![$iterm isInputSignal]} { continue }
        lappend pins [list $port [$inst getName]/$pin]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
          lappend nets [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks [list $port [$inst getName]/$pin]
        }
      }
    }
  }
  return [list $pins $sinks]
}

# The clock-path slew limit that a mode's SDC sets, or nothing.
proc clock_slew_limit {sdc} {
  set limit ""
  set files [list $sdc]
  while {[llength $files] > 0} {
    set files [lassign $files file]
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[regexp {^\s*set_max_transition\s+(\S+).*-clock_path} $line -> value]} { set limit $value }
      if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> part]} {
        lappend files [file join [file dirname $sdc] $part]
      }
    }
  }
  return $limit
}

# ONE MODE AT ONE CORNER
# A session of its own for each pair, with only that corner's libraries read, as sign-off times them.
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set libs [corner_libs [dict get $corner_files $corner]]
  # The FF SIMPLE group ships twice; the older file matches the other groups.
  set libs [lsearch -all -inline -not $libs *_250407.lib.gz]
  foreach lib $libs { read_liberty $lib }
  read_design $layout_file
  set sdc $repo_dir/constraints/psp_detector.$mode.sdc
  set ::clock_tree_built 1
  read_sdc $sdc
  set_parasitics
  if {[file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }

  lassign [clock_tree_pins] pins sinks
  set out [open $::env(CLOCK_OUT) w]

  # Insertion delay and spread at the sinks, and the skew between registers that share a path.
  foreach clock {clk ring_clk tck} {
    if {[llength [get_clocks -quiet $clock]] == 0} { continue }
    set latencies {}
    foreach entry $sinks {
      lassign $entry port name
      if {$port ne $clock} { continue }
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e20} { lappend latencies $arrival }
    }
    if {[llength $latencies] == 0} { continue }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $out [format "%-8s %-8s %-8s sinks %6d  insertion %6.1f to %6.1f ps  mean %6.1f ps  spread %5.1f ps" \
      $mode $corner $clock [llength $latencies] $low $high $mean [expr {$high - $low}]]
  }
  sta::redirect_file_append_begin $::env(CLOCK_OUT).skew
  report_clock_skew
  sta::redirect_file_end

  # Slew at every pin of the tree, against the SDC's clock-path limit where it sets one.
  set limit [clock_slew_limit $sdc]
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach entry $pins {
    set name [lindex $entry 1]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq "" || abs($slew) > 1e20} { continue }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} { lappend over [list $name $slew] }
  }
  set sink_worst 0.0
  set sink_worst_pin ""
  foreach entry $sinks {
    set name [lindex $entry 1]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "" && abs($slew) < 1e20 && $slew > $sink_worst} {
      set sink_worst $slew
      set sink_worst_pin $name
    }
  }
  puts $out [format "%-8s %-8s slew at the clock pins of registers and macros: worst %.1f ps at %s" \
    $mode $corner $sink_worst $sink_worst_pin]
  if {$limit eq ""} {
    puts $out [format "%-8s %-8s slew: %d clock-tree pins, worst %.1f ps at %s, no clock-path limit in the SDC" \
      $mode $corner [llength $pins] $worst $worst_pin]
  } else {
    puts $out [format "%-8s %-8s slew: %d clock-tree pins, worst %.1f ps at %s, limit %s ps, %d over" \
      $mode $corner [llength $pins] $worst $worst_pin $limit [llength $over]]
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
      puts $out [format "  OVER %s %.1f ps" {*}$entry]
    }
  }
  close $out
  exit
}

# EVERY MODE AND CORNER
# Routed wires are extracted once and shared by the sessions; a placed design is estimated in each.
file mkdir [file dirname $report_file]
set work_dir [file rootname $report_file]_work
file mkdir $work_dir
set spef_file $work_dir/clock.spef
read_libraries
read_design $layout_file
set routed 0
foreach net [[block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # A layout with router faults is still timed, so that the report shows what it would give.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef_file
} else {
  file delete -force $spef_file
}

set lines {}
set failed 0
foreach mode $modes {
  foreach corner $corners {
    set out $work_dir/$mode.$corner.txt
    file delete -force $out $out.skew
    set ::env(CLOCK_MODE) $mode
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_OUT) $out
    set ::env(CLOCK_SPEF) $spef_file
    set ::env(LAYOUT) $layout_file
    if {[catch {exec [info nameofexecutable] -exit -no_init -no_splash -threads $thread_count \
          -log $work_dir/$mode.$corner.log $script} error] || ![file exists $out]} {
      lappend lines "$mode $corner: the session failed, see $work_dir/$mode.$corner.log"
      set failed 1
      continue
    }
    set channel [open $out]
    lappend lines [string trimright [read $channel]]
    close $channel
    if {[file exists $out.skew]} {
      set channel [open $out.skew]
      foreach line [split [read $channel] \n] {
        if {[regexp {^Clock|skew$} [string trim $line]]} { lappend lines "$mode $corner $line" }
      }
      close $channel
    }
  }
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} { error "clock report incomplete: a mode or corner could not be timed" }
foreach line $lines {
  if {[regexp { OVER } $line]} { error "clock-path slew over the SDC's limit, see $report_file" }
}
