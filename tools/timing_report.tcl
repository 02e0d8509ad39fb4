foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# SUMMARY
set report $::env(REPORT)
set file [open $report w]
puts $file "MODE $::env(MODE)"
puts $file "worst setup [format %.1f [sta::worst_slack -max]] ps"
puts $file "worst hold [format %.1f [sta::worst_slack -min]] ps"
puts $file "tns setup [format %.1f [sta::total_negative_slack -max]] ps"
close $file

# ENDPOINTS
# Flops and macros apart: nets that synthesis leaves to layout's buffering load the macro pins unbuffered here.
set flop_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "name == D"]
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -to $flop_pins -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -to $flop_pins -group_path_count 2 -fields {fanout cap slew} >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
