# The SRAMs lie along the long edges, pins facing the logic in the middle.
# Each row runs westward from the east core edge in the order that the
# layout's settings list (SRAM_ROW_NORTH in R0, SRAM_ROW_SOUTH mirrored in
# MX). Neighbours sit two keep-outs apart, so no cell lands between them,
# and every x is on the 0.48 um track grid.
set keepout $::env(SRAM_KEEPOUT)
set gap [expr {2 * $keepout}]
set pitch 0.48

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {name} {
  set pattern "^[string map {/ {[./]}} $name]\[./\]u_macro\$"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 910 "no SRAM instance matches $pattern"
}

set placed 0
foreach {row orientation} {NORTH R0 SOUTH MX} {
  set x $core_right
  foreach name $::env(SRAM_ROW_$row) {
    set inst [find_macro $name]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [expr {$row eq "NORTH" ? $core_top - $height : $core_bottom}]
    set x [expr {floor(($x - $width) / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x - $gap}]
    incr placed
  }
}

set macros [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
if {$placed != $macros} {
  utl::error FLW 911 "the SRAM rows place $placed of $macros SRAMs"
}
