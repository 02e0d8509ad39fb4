proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set; run it through make"
    }
    return [string trim $::env($name)]
}
set out [setting SYNTH_OUT]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $out] $reports

set_thread_count [setting THREADS]

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF); the macros' views are in ns.
read_liberty {*}[setting SYNTH_CELL_LIBS]
read_liberty {*}[setting SYNTH_MACRO_LIBS]

# Flops must have a scan twin for the swap to SDFH after the floorplan, and scan flops, clock gates and
# the hold-only delay cells are placed by later steps alone.
set_dont_use [setting SYNTH_DONT_USE]

# DESIGN
set rtl_options {}
foreach parameter [split [setting SYNTH_PARAMETERS]] {
    lappend rtl_options -parameter $parameter
}
read_rtl -top [setting SYNTH_TOP] -ignore_assertions -unit_per_file {*}$rtl_options {*}[setting SYNTH_RTL]

# A run for counts by unit keeps every module. Optimising across them dissolves the small ones, and this
# build comes within a few tenths of a percent of the flat cell count without it.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, and none is joined or dropped for being constant
# or equal to another, so the sign-off's check against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_RESETS)] && [string trim $::env(SYNTH_RESETS)] ne ""} {
    set_reset_inputs [split [string trim $::env(SYNTH_RESETS)]]
}

# CONSTRAINTS
set sdc [setting SYNTH_SDC]
read_sdc -read_dir [file dirname $sdc] -read_dir /opt/signoff $sdc

# The crossing exceptions name flat registers, which a kept hierarchy names otherwise, so a run for counts by
# unit bounds every path between two clocks by one clk period instead.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch ne $capture} {
                set_max_delay $::env(CLK_PERIOD_PS) -ignore_clock_latency -from $launch -to $capture
            }
        }
    }
}

# BUILD
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# REPORTS
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_cell_usage > $reports/cells_by_module.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt

# CELLS BY UNIT
# With the modules kept, every cell's flat name begins with the path of its instance.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    write_netlist -flat -paths $out
    set netlist [open $out]
    array set cells {}
    while {[gets $netlist line] >= 0} {
        if {![regexp {^\s+(\w+)\s+\\?(\S+)\s*\($} $line -> master name] || $master in {module input output wire}} {
            continue
        }
        set parts [split $name .]
        set path "(top)"
        incr cells($path)
        for {set depth 1} {$depth < min([llength $parts], 4)} {incr depth} {
            set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
            incr cells($path)
        }
    }
    close $netlist
    set report [open $reports/cells_by_instance.txt w]
    foreach path [lsort -dictionary [array names cells]] {
        puts $report [format "%8d  %s" $cells($path) $path]
    }
    close $report
} else {
    write_netlist $out
}
