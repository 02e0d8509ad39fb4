source [file join [file dirname [info script]] .. flow settings.tcl]

set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.odb"}]
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$repo_dir/constraints/psp_detector.shift.sdc"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "$build_dir/views"}]
set report_file $::env(REPORT)

read_libraries
read_design $layout
read_mode_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${grade}_$corner.spef
}

# ENABLE PINS
# The SE pin of every scan flop and of every clock gate, counted in the database and found in the timer.
set flop_count 0
set gate_count 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr flop_count }
  if {[string match ICG* $master]} { incr gate_count }
}
set enable_pins {}
dict set kinds flop 0
dict set kinds gate 0
foreach pin [get_pins */SE] {
  set master [get_name [[$pin instance] cell]]
  if {[string match SDFH* $master]} {
    set kind flop
  } elseif {[string match ICG* $master]} {
    set kind gate
  } else {
    continue
  }
  lappend enable_pins $pin
  dict set kind_of [get_full_name $pin] $kind
  dict incr kinds $kind
}
set lines {}
lappend lines "layout [file tail $layout], constraints [file tail $sdc]"
lappend lines "enable pins: [dict get $kinds flop] of $flop_count scan flops, [dict get $kinds gate] of $gate_count clock gates"
set failed [expr {[dict get $kinds flop] != $flop_count || [dict get $kinds gate] != $gate_count || $flop_count == 0}]

# PATHS FROM THE PORT
# One path from scan_en to each enable pin, at each corner for setup and for hold. A pin that gets none is
# not timed from the port.
set scan_enable [get_ports scan_en]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $scan_enable -to $enable_pins -path_delay $delay -corner $corner \
      -group_path_count [expr {[llength $enable_pins] + 1}] -endpoint_path_count 1]
    set timed [dict create]
    set worst ""
    set negative 0
    foreach path $paths {
      set name [get_full_name [$path pin]]
      if {![dict exists $kind_of $name] || [dict exists $timed $name]} { continue }
      set slack [expr {[$path slack] * 1e12}]
      dict set timed $name $slack
      if {$slack < 0} { incr negative }
      if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
    }
    set timed_flops 0
    set timed_gates 0
    set untimed {}
    dict for {name kind} $kind_of {
      if {[dict exists $timed $name]} {
        if {$kind eq "flop"} { incr timed_flops } else { incr timed_gates }
      } else {
        lappend untimed $name
      }
    }
    if {$worst eq ""} {
      lappend lines [format "%-5s %-5s no path from scan_en to any enable pin" $corner $check]
      set failed 1
      continue
    }
    lappend lines [format "%-5s %-5s timed %d scan flops and %d clock gates, worst slack %.1f ps at %s, %d negative" \
      $corner $check $timed_flops $timed_gates {*}$worst $negative]
    foreach name [lrange [lsort $untimed] 0 9] {
      lappend lines "  UNTIMED $name"
    }
    if {[llength $untimed] > 0} { set failed 1 }

    # The worst gate pin apart, since the gates stand on the clock tree and not at the leaves.
    set gate_worst ""
    dict for {name slack} $timed {
      if {[dict get $kind_of $name] eq "gate" && ($gate_worst eq "" || $slack < [lindex $gate_worst 0])} {
        set gate_worst [list $slack $name]
      }
    }
    if {$gate_worst ne ""} {
      lappend lines [format "%-5s %-5s worst clock gate %.1f ps at %s" $corner $check {*}$gate_worst]
    }
  }
}

# VERDICT
if {$failed} {
  lappend lines "FAIL scan-enable: an enable pin is not found or not timed from scan_en"
} else {
  lappend lines "PASS scan-enable: every scan flop's and clock gate's SE pin is timed from scan_en for setup and hold at both corners"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} { error "scan_en does not reach or time every enable pin, see $report_file" }
