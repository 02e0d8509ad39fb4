source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(DATABASE)]} {
  error "DATABASE names the database to damage; the build folder's own layout is never cut by default"
}
set database $::env(DATABASE)
read_db $database

# LEAF NET
# The clk net with the most register clock pins is cut from the buffer that drives it. Its registers keep
# their wiring but no longer hang on the tree, as after an open between the buffer and the net.
set chosen ""
set most 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *_clk [$net getName]]} { continue }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { incr count }
  }
  if {$count > $most || ($count == $most && $count > 0 && [$net getName] < [$chosen getName])} {
    set chosen $net
    set most $count
  }
}
if {$chosen eq ""} { error "no clk net drives a register in $database" }
set driver [net_driver $chosen]
if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} {
  error "[$chosen getName] has no driving cell pin"
}

set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
$driver disconnect
write_db $database
puts "cut [$chosen getName] from $driver_name: $most register clock pins left without a clock"
