# Worst setup slack at slow of the survivor read, in functional mode: for
# each bank, from its SRAM to its DOUT register (u_survivor/u_dout0 to
# u_dout3) and from that register through the 4:1 read select to the
# traceback, and from the select's own register (read_sel) to the
# traceback. Called from the project's root with ODB
# and SDC, and SPEF for an extracted layout; without it the wires are
# estimated from the placement and the clocks are ideal before the tree.
foreach name {ODB SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source flow/setrc.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
source $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# registers of a unit, by the clock pin
proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend found $cell
        break
      }
    }
  }
  if {![llength $found]} {
    puts "error: no register matches $pattern"
    exit 1
  }
  return $found
}

proc report_class {name from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "error: no path for $name"
    exit 1
  }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths {
    incr failing [expr {[get_property $path slack] < 0}]
  }
  puts [format "survivor_read: %-22s worst %7.3f ns, %3d endpoints, %3d failing, %s -> %s" $name \
          [get_property $worst slack] [llength $paths] $failing \
          [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set traceback [registers u_traceback/*]
foreach bank {0 1 2 3} {
  set dout [registers u_survivor/u_dout$bank/*]
  report_class "bank $bank to DOUT" [get_cells u_survivor/u_bank$bank/u_macro] $dout
  report_class "bank $bank to traceback" $dout $traceback
}
report_class "read_sel to traceback" [get_cells {u_survivor/read_sel*}] $traceback
