source [file join [file dirname [info script]] .. flow settings.tcl]

set layout $::env(LAYOUT)
set mode $::env(MODE)

read_libraries
read_design $layout
read_mode_sdc $repo_dir/constraints/psp_detector.$mode.sdc
puts "[file tail $layout] timed on [time_wires]"

# SLACK
# Setup at the slow corner and hold at the fast corner, in picoseconds.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set out [open $::env(REPORT) a]
puts $out [format "%s setup %.1f hold %.1f" $mode $setup $hold]
close $out
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
