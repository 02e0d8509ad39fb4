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

# A run for counts by unit keeps the modules but optimises across them, so its cells stay close to a flat build.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all -across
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

# BUILD
synthesize -effort [setting SYNTH_EFFORT] -stages [setting SYNTH_STAGES]

# REPORTS
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_cell_usage > $reports/cells_by_module.txt
report_estimate -path_count 20 > $reports/estimate.txt
report_checks -path_count 20 -format end > $reports/endpoints.txt
report_checks -path_count 5 > $reports/paths.txt

write_netlist $out
