# PATHS
set repo_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$repo_dir/build/psp_detector"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set netlist_file $build_dir/1_synth.v
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "$repo_dir/constraints/psp_detector.func.sdc"}]
set design_top psp_detector
# The speed grade names the build folder, the views and the constraints' period; psp_detector is the
# 1.175 GHz block.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "psp_detector"}]

# THREADS
# Eight at most, so that other runs on the machine keep their share.
set thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 8) : 8}]
set_thread_count $thread_count

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set buffer_master fakeregfile_128x64
set path_master fakeram7_256x32
set macro_lefs [list $platform_dir/lef/$buffer_master.lef $platform_dir/lef/$path_master.lef]

# LIBERTY
# The macros have a typical view only, so both corners read the same file.
proc corner_libs {corner} {
  set lib_dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend libs $lib_dir/$::buffer_master.lib $lib_dir/$::path_master.lib
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
# The FF SIMPLE group ships twice; the older file matches the other groups.
set fast_libs [lsearch -all -inline -not $fast_libs *_250407.lib.gz]

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# LAYERS
# Signals may use M1 to M7. M1 holds only the cells' own pins, so the router starts at M2.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# FLOORPLAN TARGETS
set target_utilization 0.62
set aspect_ratio 1.6
# The outline frozen with the RTL: 62% of the area of the netlist of that commit, at 1.6 to 1.
set frozen_core_rows 577
set frozen_core_sites 4616
set core_margin 2.16
set buffer_channel 9.0
set path_channel 6.0
set macro_halo 0.54
set buffer_hold_strip 2.0
set path_hold_strip 1.0
set fence_density 0.50
set unit_density 0.58

# POWER TARGETS
set supply_voltage 0.70
set bump_pitch 50.0
set pad_size 16.0
# The drop estimate after placement uses the power that the sign-off's workload gives: each macro's Liberty
# power at full rate (6.45 and 3.30 mW in run signoff-1), which the sign-off counts alone, since the limits add
# nothing to it, and 75 mW of logic.
set buffer_macro_mw 6.45
set path_macro_mw 3.30
set logic_estimate_mw 75.0

# SCAN TARGETS
set scan_chains 16
set scan_balance_pct 2.0
set scan_domains {clk ring_clk}
set lockup_master DLLx1_ASAP7_75t_R

# CLOCK TREE TARGETS
# RVT buffers of the BUFx12 class, since the flops and the clock are RVT. Skew is held to 30 ps, the margin that
# the port registers may stand from the mean arrival, and the clock-pin slew well under the 60 ps that sign-off
# allows at the typical corner.
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_leaf_buffer BUFx12f_ASAP7_75t_R
set clock_max_skew 30
set clock_max_slew 60
set macro_clock_names {clk rclk wclk}

# REPAIR TARGETS
# Hold repair may use the HB delay cells, which the dont-use list above otherwise bars with the other xp cells.
set setup_margin 0
set hold_margin 5
set hold_cells {HB*xp67_ASAP7_75t_*}

# ROUTING TARGETS
set route_layer_adjustment 0.25
set pin_edge_keepout_west 0.45
set pin_edge_keepout_east 0.2
set detail_route_time_limit 5400

# FINISHING
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# READING
proc read_libraries {} {
  define_corners slow fast
  foreach lib $::slow_libs { read_liberty -corner slow $lib }
  foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

proc read_stage {odb_name} {
  read_libraries
  read_db $::build_dir/$odb_name
}

# A database, or a DEF with the kit's LEF.
proc read_design {file} {
  if {[file extension $file] eq ".def"} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
    read_def $file
  } else {
    read_db $file
  }
}

proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop analysis. No signal uses them, so their
  # capacitance is simply M7's.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030e-1
  # Clock nets are estimated on M5 (19 ohm/um) instead of the platform's 51 ohm/um blend.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# TIMING OF A LAYOUT
# The mode SDCs propagate the clocks only with clock_tree_built set to 1, so every script reads them through
# read_mode_sdc, which takes the setting from the database: its trees are built once no clock port's net
# reaches a register, clock gate or macro directly. Partly built trees are an error, not a guess.
set clock_ports {clk ring_clk tck}

proc clock_trees_built {} {
  set built {}
  foreach port $::clock_ports {
    set direct 0
    foreach iterm [[[[block] findBTerm $port] getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master getType] eq "BLOCK"} { set direct 1 }
    }
    lappend built [expr {!$direct}]
  }
  if {[llength [lsort -unique $built]] != 1} {
    error "clock trees of $::clock_ports built in part only: $built"
  }
  return [lindex $built 0]
}

proc read_mode_sdc {sdc} {
  set ::clock_tree_built [clock_trees_built]
  read_sdc $sdc
  puts "[file tail $sdc] read with [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
}

proc routed_wires {} {
  foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}

# A routed database is timed on its extracted wires, any other on wires estimated from the placement.
proc time_wires {} {
  set_parasitics
  if {[routed_wires]} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -for_timing
    return "extracted wires"
  }
  estimate_parasitics -placement
  return "wires estimated from the placement"
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# Indices of an instance in generate order, such as {2 1} for bank 2, macro 1.
proc name_indices {name} {
  set indices {}
  foreach {match index} [regexp -all -inline {\[(\d+)\]} [string map {\\ {}} $name]] {
    lappend indices $index
  }
  return $indices
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [name_indices [$inst getName]] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
  }
  return [lsort -dictionary $found]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# The output that drives a net: an instance pin, a port, or nothing.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# The port behind an input pin, traced back through buffers, inverters and clock gates.
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { return "" }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc net_source_port {net_name} {
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} { return "" }
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
  set inst [$driver getInst]
  set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [source_port [$inst findITerm $input]]
}

# The register behind a net, traced back through buffers and inverters.
proc source_register {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} { return "" }
    set inst [$driver getInst]
    if {[is_register $inst]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

proc register_clock {inst} {
  return [source_port [$inst findITerm CLK]]
}

# A synchronizer's first stage takes its D from a register of another clock. A scan chain must not end on one,
# or its scan output would carry an unsynchronized value. It is found by its D pin's source clock, and by name
# where the source is logic that the trace does not pass, such as the reset bypass of the clk domain.
proc is_first_stage {inst clock} {
  if {[string match {*_sync.meta*} [string map {\\ {}} [$inst getName]]]} { return 1 }
  set register [source_register [[$inst findITerm D] getNet]]
  return [expr {$register ne "" && [register_clock $register] ne $clock}]
}

# SCAN CHAINS
# The next element of a chain on a net: the SI pin of a scan flop or the D pin of a lockup latch, looked for
# through the buffers that repair may have put on the net.
proc next_in_chain {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLLx* $master] && $pin eq "D")} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB)} $master]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

proc reaches_port {net port_name} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

# The elements of chain i from scan_in[i], and whether the last one reaches scan_out[i].
proc trace_chain {index} {
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set elements {}
  while {$net ne "NULL" && [set inst [next_in_chain $net]] ne ""} {
    lappend elements $inst
    set net [[$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_master ? "Q" : "QN"}]] getNet]
    if {[llength $elements] > 1000000} { error "chain $index loops" }
  }
  set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$index\]"]}]
  return [list $elements $ends_at_port]
}
