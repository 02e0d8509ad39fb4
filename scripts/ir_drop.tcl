source [file join [file dirname [info script]] .. flow settings.tcl]

# SETTINGS
set layout_file [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$build_dir/final.odb"}]
set power_file $::env(POWER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_libraries
read_db $layout_file
set_parasitics

# INSTANCE POWER
# The report names instances without the escapes that the database keeps before brackets.
set instances [dict create]
foreach inst [[block] getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set report [open $power_file]
set header [split [gets $report] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} { error "no instance or total_w column in $power_file" }
set total 0.0
set missing {}
set rows 0
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields $name_column]
  set watts [lindex $fields $power_column]
  incr rows
  if {![dict exists $instances $name]} {
    if {$watts > 0} { lappend missing $name }
    continue
  }
  set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts -corner slow
  set total [expr {$total + $watts}]
}
close $report
if {[llength $missing] > 0} {
  error "[llength $missing] instances of the power report are not in the layout, such as [lrange $missing 0 2]"
}
puts [format "POWER %.1f mW over %d instances from %s" [expr {$total * 1e3}] $rows $power_file]

# DROP
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] -corner slow
  analyze_power_grid -net $net -corner slow -vsrc $build_dir/bumps_$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}
