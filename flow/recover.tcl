# Area recovery after the global routing stage's repair, on the global
# routes' parasitics. The placement, clock tree and global route repairs
# size cells up to the setup margin, and several of those paths no longer
# need it once the tree is balanced and the nets are routed. Run ahead of
# that stage's repair, on placement parasitics, the recovery was followed by
# more rebuffer area than it had recovered. The ECO stage repairs what the
# extraction finds.
source [file join [file dirname [info script]] area.tcl]
set block [ord::get_db_block]

# Transitions over 0.8 ns are taken back, the ECO stage's data-net bound
# less SLEW_MARGIN (flow/eco.tcl).
global_route -start_incremental
lassign [recover_area $block $::env(SETUP_SLACK_MARGIN) 0.8] downsized back area
utl::info FLW 934 "area recovery: $downsized cells downsized, $back taken back, $area um2 recovered"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_area_recovery.rpt
estimate_parasitics -global_routing
report_tns
report_wns

# the detailed router follows the guides of the resized cells' nets
write_guides $::env(RESULTS_DIR)/route.guide
