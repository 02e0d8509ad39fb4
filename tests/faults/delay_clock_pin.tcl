source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(DATABASE)]} {
  error "DATABASE names the database to damage; the build folder's own layout is never changed by default"
}
set database $::env(DATABASE)
read_libraries
read_db $database
read_mode_sdc $repo_dir/constraints/psp_detector.func.sdc
time_wires

# REGISTER PAIR
# The clk register-to-register path of least hold slack at the fast corner, from a flop's data output to the
# D or SI pin of another flop.
set chosen ""
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_name [get_property $path endpoint_clock]] ne "clk"} { continue }
  if {[get_property $start is_port] || [get_property $end is_port]} { continue }
  set launch [get_property $start instance]
  set capture [get_property $end instance]
  if {$launch eq $capture} { continue }
  if {![is_register [[block] findInst [get_full_name $capture]]]} { continue }
  if {![is_register [[block] findInst [get_full_name $launch]]]} { continue }
  set chosen $path
  break
}
if {$chosen eq ""} { error "no clk register pair among the 200 least hold slacks of $database" }
set slack [get_property $chosen slack]
set capture_name [get_full_name [get_property [get_property $chosen endpoint] instance]]
set launch_name [get_full_name [get_property [get_property $chosen startpoint] instance]]

# DELAY CELL
# One hold buffer between the leaf clock net and the capture flop's clock pin, placed on the flop, so that
# only the capture clock arrives later. Its output net carries no wires.
set flop [[block] findInst $capture_name]
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
set cell [odb::dbInst_create [block] [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R] planted_clock_delay]
$cell setLocation {*}[$flop getLocation]
$cell setPlacementStatus PLACED
[$cell findITerm A] connect $leaf
set net [odb::dbNet_create [block] planted_clock_delay_out]
$net setSigType CLOCK
[$cell findITerm Y] connect $net
$clock_pin connect $net
write_db $database
puts [format "delayed %s/CLK, hold slack %.1f ps from %s, by one HB4xp67 cell on %s" \
  $capture_name $slack $launch_name [$leaf getName]]
