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
      # A buffer or gate with an open output ends its branch here; the reach check counts what it loses.
      if {$net eq "NULL"} { continue }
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
  read_mode_sdc $sdc
  set_parasitics
  if {[file exists $::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
  } else {
    estimate_parasitics -placement
  }

  lassign [clock_tree_pins] pins sinks
  set out [open $::env(CLOCK_OUT) w]

  # Insertion delay and spread at the sinks, and the skew between registers that share a path. A clock of the
  # SDC whose sinks have no arrival is marked UNREAD, which fails the report.
  foreach clock {clk ring_clk tck} {
    if {[llength [get_clocks -quiet $clock]] == 0} { continue }
    set latencies {}
    set count 0
    foreach entry $sinks {
      lassign $entry port name
      if {$port ne $clock} { continue }
      incr count
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne "" && abs($arrival) < 1e20} { lappend latencies $arrival }
    }
    if {[llength $latencies] == 0} {
      puts $out [format "%-8s %-8s %-8s UNREAD: no arrival at any of its %d clock pins" $mode $corner $clock $count]
      continue
    }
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
set routed [routed_wires]
set lines {}
set failed 0

# REACH
# Every clock pin of the layout must hang on a tree traced from clk, ring_clk or tck. A clock net cut inside a
# tree drops its registers from the trace, and so from every figure below, so each such pin fails the report.
lassign [clock_tree_pins] tree_pins
set reached [dict create]
foreach entry $tree_pins { dict set reached [lindex $entry 1] 1 }
set clock_pins 0
set unreached {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} { continue }
    incr clock_pins
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $reached $name]} { lappend unreached $name }
  }
}
lappend lines "reach: [expr {$clock_pins - [llength $unreached]}] of $clock_pins clock pins lie on a tree from a clock port"
foreach name [lrange [lsort $unreached] 0 19] {
  lappend lines "  UNREACHED $name"
}

if {$routed} {
  # A layout with router faults is still timed, so that the report shows what it would give.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef_file
  set wires "extracted wires"
} else {
  file delete -force $spef_file
  set wires "wires estimated from placement"
  if {[info exists ::env(ROUTED_ONLY)] && $::env(ROUTED_ONLY)} {
    set channel [open $report_file w]
    puts $channel "FAIL clock-report: UNREAD: $layout_file has no routed wires"
    close $channel
    error "clock report not made: $layout_file has no routed wires"
  }
}

# Insertion range and worst setup skew of each clock over all modes and corners, for the summary.
set insertion {}
set skew {}
set sessions 0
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
    incr sessions
    set channel [open $out]
    set text [string trimright [read $channel]]
    close $channel
    lappend lines $text
    set timed {}
    foreach line [split $text \n] {
      if {[regexp {UNREAD} $line]} { set failed 1 }
      if {[regexp {^\S+\s+\S+\s+(\S+)\s+sinks\s+\d+\s+insertion\s+(\S+) to\s+(\S+) ps} $line -> clock low high]} {
        lappend timed $clock
        if {[dict exists $insertion $clock]} {
          lassign [dict get $insertion $clock] old_low old_high
          set low [expr {min($low, $old_low)}]
          set high [expr {max($high, $old_high)}]
        }
        dict set insertion $clock [list $low $high]
      }
    }

    # Every clock that was timed must have its skew in the skew report.
    set skewed {}
    if {[file exists $out.skew]} {
      set channel [open $out.skew]
      set clock ""
      foreach line [split [read $channel] \n] {
        set line [string trim $line]
        regexp {^Clock (\S+)} $line -> clock
        if {[regexp {^(\S+) setup skew$} $line -> value] && $clock ne ""} {
          lappend lines [format "%-8s %-8s %-8s setup skew %6.1f ps" $mode $corner $clock $value]
          lappend skewed $clock
          if {![dict exists $skew $clock] || $value > [lindex [dict get $skew $clock] 0]} {
            dict set skew $clock [list $value "$mode $corner"]
          }
        }
      }
      close $channel
    }
    foreach clock $timed {
      if {$clock ni $skewed} {
        lappend lines "$mode $corner $clock UNREAD: no setup skew in the skew report"
        set failed 1
      }
    }
  }
}

set summary {}
foreach clock [dict keys $insertion] {
  lassign [dict get $insertion $clock] low high
  set part [format "%s insertion %.1f to %.1f ps" $clock $low $high]
  if {[dict exists $skew $clock]} {
    lassign [dict get $skew $clock] value where
    append part [format ", setup skew up to %.1f ps (%s)" $value $where]
  }
  lappend summary $part
}
set expected [expr {[llength $modes] * [llength $corners]}]
set over [llength [lsearch -all -regexp $lines { OVER }]]
if {$failed || [dict size $insertion] == 0} {
  lappend lines "FAIL clock-report: $sessions of $expected mode and corner sessions read, with something unread"
} elseif {[llength $unreached] > 0} {
  lappend lines "FAIL clock-report: [llength $unreached] of $clock_pins clock pins are not reached from a clock port"
} elseif {$over > 0} {
  lappend lines "FAIL clock-report: $over clock-tree pins over the SDC's clock-path slew limit"
} else {
  lappend lines "PASS clock-report: $sessions of $expected mode and corner sessions on $wires; [join $summary {; }]"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed || [dict size $insertion] == 0} {
  error "clock report incomplete: something could not be read, see $report_file"
}
if {[llength $unreached] > 0} { error "clock pins without a clock, see $report_file" }
if {$over > 0} { error "clock-path slew over the SDC's limit, see $report_file" }
