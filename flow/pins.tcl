# Pins sit on the short edges only: the AFE side of the strip on the west,
# the MAC and register side on the east. On each edge they keep to the span
# that no SRAM and its keep-out cover.
set keepout $::env(SRAM_KEEPOUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
foreach side {west east} {
  set low($side) [ord::dbu_to_microns [$die yMin]]
  set high($side) [ord::dbu_to_microns [$die yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  foreach side {west east} edge [list $die_left $die_right] {
    if {[ord::dbu_to_microns [$box xMin]] - $keepout > $edge || [ord::dbu_to_microns [$box xMax]] + $keepout < $edge} {
      continue
    }
    if {$bottom - $low($side) < $high($side) - $top} {
      set low($side) [expr {max($low($side), $top + $keepout)}]
    } else {
      set high($side) [expr {min($high($side), $bottom - $keepout)}]
    }
  }
}

set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(afe_|clk_afe$|rst_afe_n$|scan_afe_)} [$bterm getName]]} {
    lappend west [$bterm getName]
  } else {
    lappend east [$bterm getName]
  }
}
set_io_pin_constraint -region left:$low(west)-$high(west) -pin_names $west
set_io_pin_constraint -region right:$low(east)-$high(east) -pin_names $east
