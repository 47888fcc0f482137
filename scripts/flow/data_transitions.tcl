# Output transition at slow of every data net's driver, on an extraction.
# Called from the project's root with ODB, SPEF (the slow extraction) and
# OUT in the environment: OUT gets one tab-separated line a net, slowest
# first, and the counts over 0.5, 0.8, 1.0 and 1.5 ns are printed.
foreach name {ODB SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
foreach path [list $::env(ODB) $::env(SPEF)] {
  if {![file exists $path]} {
    puts "error: missing $path"
    exit 1
  }
}
read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
if {![info exists divider]} {
  puts "error: no divider line in $::env(SPEF)"
  exit 1
}
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
source constraints/func/eqrx_150.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
# Driver pins are found from the timing graph's side, since get_pins does
# not find every name with escaped brackets (STA-0363).
set rows {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set driver [sta::sta_to_db_pin $pin]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [sta::is_clock $pin]} {
      continue
    }
    set box [$net getTermBBox]
    lappend rows [list [get_property $pin slew_max] [$net getName] [[[$driver getInst] getMaster] getName] \
      [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] \
      [expr {([$box dx] + [$box dy]) / double($microns)}]]
  }
}
if {![llength $rows]} {
  puts "error: no data net timed"
  exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set out [open $::env(OUT) w]
puts $out "# written by scripts/flow/data_transitions.tcl from $::env(ODB) and $::env(SPEF)"
puts $out [join {transition_ns net driver fanout span_um} \t]
foreach row $rows {
  lassign $row slew name master fanout span
  puts $out [format "%.3f\t%s\t%s\t%d\t%.0f" $slew $name $master $fanout $span]
}
close $out
set counts {}
foreach bound {0.5 0.8 1.0 1.5} {
  set count 0
  foreach row $rows {
    if {[lindex $row 0] > $bound} {
      incr count
    }
  }
  lappend counts "$count over $bound ns"
}
lassign [lindex $rows 0] slew name master
puts [format "data transitions: %d nets, slowest %.3f ns (%s, %s), %s" [llength $rows] $slew $master $name [join $counts ", "]]
