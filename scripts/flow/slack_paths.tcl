# Worst setup path of every endpoint below SLACK_MAX at slow, in functional
# mode, on a placed or routed database. Called from the project's root with
# ODB, SDC, SLACK_MAX (ns) and OUT (a tab-separated table), and SPEF for an
# extracted layout; without it the wires are estimated from the placement.
foreach name {ODB SDC SLACK_MAX OUT} {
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
  set source "extracted"
} else {
  source flow/setrc.tcl
  estimate_parasitics -placement
  set source "placement"
}
# the clock tree, where built, is propagated; before it the clocks are ideal
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
source $::env(SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
             -slack_max $::env(SLACK_MAX) -sort_by_slack]
set stream [open $::env(OUT) w]
puts $stream "# written by scripts/flow/slack_paths.tcl from $::env(ODB), $source wires, $::env(SDC), endpoints below $::env(SLACK_MAX) ns"
puts $stream "slack\tstartpoint\tendpoint\tstart_clock\tend_clock\tlevels"
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_name [get_full_name $start]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts $stream [format "%.3f\t%s\t%s\t%s\t%s\t%d" [get_property $path slack] $start_name [get_full_name $end] \
                  [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
                  [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] $levels]
}
close $stream
report_worst_slack -max
report_tns
puts "slack_paths: [llength $paths] endpoints below $::env(SLACK_MAX) ns"
