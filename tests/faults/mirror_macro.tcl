source [file join [file dirname [info script]] .. .. flow settings.tcl]

if {![info exists ::env(DATABASE)]} {
  error "DATABASE names the database to damage; the build folder's own layout is never mirrored by default"
}
set database $::env(DATABASE)
read_db $database

# MACRO
# Input buffer 3 is mirrored about its vertical axis in place, so that its pins face the other way, as a
# placement script with a wrong orientation would leave it.
set name {g_buffer[3].u_buffer.u_macro}
set inst [[block] findInst $name]
if {$inst eq "NULL"} { error "no instance $name in $database" }
set old [$inst getOrient]
set new [dict get {R0 MY MY R0 MX R180 R180 MX} $old]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
# A fixed macro cannot turn, so it is freed for the change and fixed again where it stood.
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $new
$inst setLocation $x $y
$inst setPlacementStatus $status
write_db $database
puts "mirrored $name from $old to $new at ($x, $y)"
