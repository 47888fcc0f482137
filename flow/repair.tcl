# The detailed placement step reads the platform's wire parasitics after the
# flow's own, so they are read again.
source $::env(LAYER_PARASITICS_FILE)

# Setup is repaired once the cells are legal, with ideal clocks and placement
# parasitics, so that the clock tree starts from a placement that meets the
# flow's constraints. The resizer's fanout trees of single-drive buffers are
# sized up here too. A second pass wins back what legalizing the first one
# cost (0.07 ns of worst slack on the carrier loop's multipliers).
# Chains of rebuffer cells that the repair leaves on failing paths are
# bypassed after each pass where their cells stand within 50 um: at 150 MHz
# it strung 270 of them, 30 in a row within 20 um on one tap's product path.
# A layout may ask for more passes (PLACE_REPAIR_PASSES). Each pass after
# the second first bypasses the chains that legalizing left on paths within
# the setup margin (0.1 ns; the stage does not see SETUP_SLACK_MARGIN): on the first trial of the 2:1 outline the second pass
# met timing, and legalizing its chains of 13 to 45 single buffers, strung
# at one point, lost 0.4 ns.
source [file join [file dirname [info script]] buffer_chains.tcl]
for {set pass 1} {$pass <= $::env(PLACE_REPAIR_PASSES)} {incr pass} {
  estimate_parasitics -placement
  if {$pass > 2} {
    utl::info FLW 927 "placement repair pass $pass: [bypass_buffer_chains 50 0 0.1] chained buffers bypassed after legalizing"
    estimate_parasitics -placement
  }
  repair_timing_helper -setup
  utl::info FLW 922 "placement repair pass $pass: [bypass_buffer_chains 50] chained buffers bypassed"
  detailed_placement
}
check_placement -verbose
global_connect
