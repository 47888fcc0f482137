# A metal-only change's mapping (CHANGE, a script that reconnects spares and
# lists the nets that it touched in ::eco_nets) applied to the signed-off
# database ODB. Writes the reconnected database OUT and the touched nets,
# one a line, to NETS.
foreach name {ODB CHANGE OUT NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set cells_before [llength [[ord::get_db_block] getInsts]]
source $::env(CHANGE)
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
  utl::error FLW 993 "the change added or removed cells"
}
if {![llength $::eco_nets]} {
  utl::error FLW 994 "the change touched no net"
}
set channel [open $::env(NETS) w]
foreach net $::eco_nets {
  puts $channel [$net getName]
}
close $channel
write_db $::env(OUT)
