# The die and core come from DIE_AREA and CORE_AREA, fixed at RTL freeze: with
# A the cell area of the frozen netlist plus 0.4717 mm2 of SRAM, divided by
# 0.52, a 4:1 core is 2 sqrt(A) wide and sqrt(A)/2 high. The margin to the
# die keeps the rails and Metal5 straps off the outline, so that only
# TopMetal2 makes supply pins.
set block [ord::get_db_block]

# The tie repair above gives every constant pin a tie cell of its own, and
# the SRAMs' byte masks, BIST inputs and delay selects took about 900 of
# them. Ties of one kind at one SRAM are shared in runs of eight pins, the
# kit's fanout limit (flow/area.tcl).
source [file join [file dirname [info script]] area.tcl]
utl::info FLW 903 "[share_macro_ties $block 8] SRAM tie cells removed by sharing"

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::info FLW 901 [format "core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of SRAM: %.1f%%" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The clock gates are instantiated by name and are dont_use for everything
# else, so every one of them must have come through synthesis.
set gates [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
utl::info FLW 902 "$gates clock gates (sg13g2_slgcp_1)"

# Scan flops replace plain ones before the grid is built, since scan_replace
# fails once the grid exists. Their scan pins are wired after global placement.
scan_replace
