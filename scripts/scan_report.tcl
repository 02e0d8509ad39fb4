source [file join [file dirname [info script]] .. flow settings.tcl]

read_design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$build_dir/5_place.odb"}]

# CHAINS
set lengths {}
set report {}
lappend report [format "%-6s %7s %8s %-18s %s" chain flops latches clocks end]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $chain] elements ends_at_port
  set flops 0
  set latches 0
  set clocks {}
  foreach inst $elements {
    if {[[$inst getMaster] getName] eq $lockup_master} {
      incr latches
    } else {
      incr flops
      set clock [register_clock $inst]
      if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
    }
  }
  set end [expr {$ends_at_port ? "scan_out\[$chain\]" : "open"}]
  lappend lengths $flops
  lappend report [format "%-6d %7d %8d %-18s %s" $chain $flops $latches [join $clocks ,] $end]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
lappend report [format "%d chains, %d flops, longest %d, shortest %d, longest %.2f%% over shortest" \
  $scan_chains [tcl::mathop::+ {*}$lengths] $longest $shortest \
  [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]]

puts [join $report \n]
if {[info exists ::env(SCAN_REPORT)]} {
  set file [open $::env(SCAN_REPORT) w]
  puts $file [join $report \n]
  close $file
}
