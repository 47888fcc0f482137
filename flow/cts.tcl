# Port budgets count from the mean clock arrival, so the constraints are read
# again on the built tree before it is balanced and timing is repaired.
set ::clock_tree_built 1
source $::env(EQRX_SDC)

# Legalization moved 33 of the 232 clock gates more than 20 um from the
# buffer that each drives (up to 73 um), and on the extraction such a gate's
# output reached 166 ps at slow against the 150 ps clock-path bound. Each
# gate goes back beside its buffer and is legalized again.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
  if {[llength $loads] != 1} {
    utl::error FLW 974 "clock gate [$inst getName] drives [llength $loads] pins, not one buffer"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  incr gates
}
detailed_placement
set farthest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set load [lsearch -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
    lassign [$inst getLocation] gate_x gate_y
    lassign [[$load getInst] getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $gate_x) + abs($y - $gate_y)) / double([$block getDbUnitsPerMicron]))}]
  }
}
utl::info FLW 975 [format "%d clock gates beside their buffers, farthest %.1f um" $gates $farthest]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] buffer_chains.tcl]
utl::info FLW 923 "clock tree repair: [bypass_buffer_chains 50] chained buffers bypassed"
detailed_placement
check_placement -verbose
global_connect
