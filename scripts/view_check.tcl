source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(CHECK_DIR)
set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]

# ONE MODE
# Each mode's hand-off SDC on the final database at this corner, as a chip team would read it with the netlist
# and parasitics: its clocks and the worst slacks.
if {$side eq "mode"} {
  set mode $::env(CHECK_MODE)
  foreach lib $libs { read_liberty $lib }
  read_db $build_dir/final.odb
  read_spef $views_dir/${grade}_$corner.spef
  read_sdc $views_dir/$grade.$mode.sdc
  set out [open $work_dir/mode.$mode.$corner.txt w]
  foreach clock [all_clocks] {
    set edges [lmap edge [$clock waveform] { format %.0f [expr {$edge * 1e12}] }]
    puts $out [format "clock %s %.0f %s" [get_name $clock] [get_property $clock period] [join $edges /]]
  }
  puts $out [format "slack %.2f %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  close $out
  exit
}

# SESSION
# flat: the final database with its extracted parasitics. views: the abstract and the timing model as one cell
# in a wrapper that passes every port straight through, as the chip would place it.
if {$side eq "views"} {
  foreach lib $libs { read_liberty $lib }
  read_liberty $views_dir/${grade}_$corner.lib
  read_lef $tech_lef
  read_lef $views_dir/$grade.lef
  read_verilog $work_dir/wrapper.v
  link_design psp_detector_wrapper
} else {
  foreach lib $libs { read_liberty $lib }
  read_db $build_dir/final.odb
  read_spef $views_dir/${grade}_$corner.spef
}
read_sdc $work_dir/$side.sdc

# PORT SLACKS
# Worst setup and hold slack of the paths that start or end at each port, in picoseconds; a dash where the port
# has none.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} { return - }
  return [format %.2f $value]
}

set out [open $work_dir/$side.$corner.txt w]
foreach object [get_ports *] {
  set port [get_full_name $object]
  if {$port in {clk ring_clk tck VDD VSS}} { continue }
  puts $out [format "%s %s %s" $port [slack_text [get_property $object slack_max]] \
    [slack_text [get_property $object slack_min]]]
}

# The clock arrival at each reference register, early and late.
if {$side eq "budget"} {
  set channel [open $work_dir/references.txt]
  foreach {clock pin} [read $channel] {
    set object [get_pins $pin]
    puts $out [format "reference %s %s %.2f %.2f" $clock $pin \
      [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
  }
  close $channel
}
close $out
