source [file join [file dirname [info script]] settings.tcl]

read_stage 3_pdn.odb

# SCAN ENABLE
set scan_enable_port [[block] findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  $scan_enable_port connect $scan_enable
}

# SWAP
# Every plain flop of clk and ring_clk becomes the scan flop of the same drive and Vt. The TAP's tck flops keep
# their plain cells, and the reset synchronizers' first stages are DFFASRHQN cells, which have no scan twin.
set swapped [dict create]
set kept [dict create]
set swap_list {}
foreach inst [[block] getInsts] {
  if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} { continue }
  set clock [register_clock $inst]
  if {$clock in $scan_domains} {
    lappend swap_list [list $inst SDFH${drive}_ASAP7_75t_$vt]
    dict incr swapped $clock
  } else {
    dict incr kept [expr {$clock eq "" ? "unknown" : $clock}]
  }
}

# The scan flop has two pins more, so the instance is made anew under its own name, with its nets and its fence.
foreach entry $swap_list {
  lassign $entry inst master_name
  set name [$inst getName]
  set group [$inst getGroup]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }
}
global_connect

dict for {clock count} $swapped { puts "SCAN swapped $count flops of $clock" }
dict for {clock count} $kept { puts "SCAN kept $count plain flops of $clock" }
if {[dict exists $kept unknown]} {
  error "[dict get $kept unknown] plain flops have a clock that could not be traced to a port"
}

write_stage 4_scan
