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
source [file join [file dirname [info script]] buffer_chains.tcl]
foreach pass {1 2} {
  estimate_parasitics -placement
  repair_timing_helper -setup
  utl::info FLW 922 "placement repair pass $pass: [bypass_buffer_chains 50] chained buffers bypassed"
  detailed_placement
}
check_placement -verbose
global_connect
