# Area recovery on the built clock tree, ahead of global routing. The
# placement and clock tree repairs size cells up to the setup margin, and
# several of those paths no longer need it once the tree is balanced. The
# global routing stage then repairs to the same margin on its own
# parasitics, and the ECO stage on the extraction.
source [file join [file dirname [info script]] area.tcl]
set block [ord::get_db_block]
if {[llength $::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Transitions over 0.8 ns are taken back, the ECO stage's data-net bound
# less SLEW_MARGIN (flow/eco.tcl).
lassign [recover_area $block $::env(SETUP_SLACK_MARGIN) 0.8] downsized back area
utl::info FLW 934 "area recovery: $downsized cells downsized, $back taken back, $area um2 recovered"
report_worst_slack -max
report_tns
detailed_placement
check_placement -verbose
