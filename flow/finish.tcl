source [file join [file dirname [info script]] settings.tcl]

read_stage 8_eco.odb

# FILL
# Every gap in the rows gets a filler, so that the wells and rails run through; the taps stay.
filler_placement $fill_cells
global_connect
check_placement

# SUPPLIES
check_power_grid -net VDD
check_power_grid -net VSS

# The M5 keep-outs over the input buffers' pin edges served the router only.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# DATABASE
# The last step of the flow (flow/final.tcl) reads this DEF after the wire ends at the macro pins are trimmed.
write_db $build_dir/9_finish.odb
write_def $build_dir/9_finish.def
