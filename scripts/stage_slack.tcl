source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(STAGE)
set mode $::env(MODE)

read_stage $stage.odb
read_sdc $repo_dir/constraints/psp_detector.$mode.sdc
set_parasitics
if {[llength [[block] getNets]] > 0 && [[lindex [[block] getNets] 0] getWire] ne "NULL"} {
  puts "parasitics estimated from the routed wires"
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK
# Setup at the slow corner and hold at the fast corner, in picoseconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set out [open $::env(REPORT) a]
puts $out [format "%s setup %.1f hold %.1f" $mode $setup $hold]
close $out
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
