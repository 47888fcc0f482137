# Setup at slow of the paths that AFE_CFG.IQ_SWAP changes, on a final
# database ODB and its slow extraction SPEF (sign-off's file), in the
# functional mode: the FIFO-word crossing bound into chip_data (clk_afe to
# clk_core), chip_data's worst path of its own clock, and the select from
# the AFE_CFG register through its buffers. On the base, which has no
# select, that line reads "none".
foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "error: $name is not set or missing"
    exit 1
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func/eqrx.sdc
set_propagated_clock [all_clocks]

set chip_data [get_pins -hierarchical {u_afe_fifo/chip_data*/D}]
if {[llength $chip_data] != 32} {
  puts "error: [llength $chip_data] chip_data D pins, not 32"
  exit 1
}
proc worst {label paths} {
  if {![llength $paths]} {
    puts [format "%-34s none" $label]
    return
  }
  set path [lindex $paths 0]
  puts [format "%-34s slack %+.4f ns  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "crossing bound into chip_data" [find_timing_paths -path_delay max -from [get_clocks clk_afe] -to $chip_data -sort_by_slack]
worst "clk_core paths into chip_data" [find_timing_paths -path_delay max -from [get_clocks clk_core] -to $chip_data -sort_by_slack]
set select [get_nets -quiet {eco_iq_swap_fan_*}]
if {[llength $select]} {
  worst "select through its fan-out" [find_timing_paths -path_delay max -through $select -sort_by_slack]
} else {
  worst "select through its fan-out" {}
}
set afe_cfg [get_nets -quiet eco_afe_cfg_next]
if {[llength $afe_cfg]} {
  worst "AFE_CFG write" [find_timing_paths -path_delay max -through $afe_cfg -sort_by_slack]
} else {
  worst "AFE_CFG write" {}
}
