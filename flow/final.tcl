source [file join [file dirname [info script]] settings.tcl]

# FINAL DATABASE
# Read from the finished DEF with its wire ends trimmed at the macro pins (flow/trim_pin_ends.py), so that the
# database, the DEF and the GDS hold the same wires.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build_dir/final.def
write_db $build_dir/final.odb

# NETLIST
# Fillers and taps have no logic and stay out of the netlist.
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $build_dir/final.v

# GDS
# Standard cells come from the kit's layouts. The macros have none: each is an empty cell under its own name.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cell_gds [lmap vt {R L SL} { format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir $vt }]
puts [exec $python $repo_dir/flow/stream_gds.py \
  --def $build_dir/final.def \
  --out $build_dir/final.gds \
  --tech $platform_dir/KLayout/asap7.lyt \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds \
  --black-box $buffer_master $path_master \
  --top $design_top 2>@1]
