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
# AVOID, when set, names a file of spares that the change must not take, one
# "instance pin" a line: the pins where an earlier route of the change broke
# the antenna rule (flow/eco_map_route.sh). ::eco_avoid holds their instances.
set eco_avoid [dict create]
if {[info exists ::env(AVOID)] && $::env(AVOID) ne ""} {
  set channel [open $::env(AVOID)]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 0} {
      continue
    }
    if {[llength $line] != 2 || ![string match spare_* [lindex $line 0]]} {
      puts "error: $::env(AVOID): not a spare's pin: $line"
      exit 1
    }
    dict set eco_avoid [lindex $line 0] [lindex $line 1]
  }
  close $channel
}
read_db $::env(ODB)
set avoided [dict size $eco_avoid]
foreach name [dict keys $eco_avoid] {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} {
    utl::error FLW 998 "spare $name of $::env(AVOID) is not in $::env(ODB)"
  }
}
utl::info FLW 999 "$avoided spares kept out of the mapping"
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
