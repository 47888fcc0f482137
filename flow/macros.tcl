# The SRAMs lie along the long edges, pins facing the logic in the middle.
# The survivor banks run in pairs from the east core edge, bank 0 and 1 on
# the north edge (R0) and bank 2 and 3 on the south edge (MX). The capture
# banks continue the north row westward over the equalizer. Neighbours sit
# two keep-outs apart, so no cell lands between them, and every x is on the
# 0.48 um track grid.
set keepout $::env(SRAM_KEEPOUT)
set gap [expr {2 * $keepout}]
set pitch 0.48

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 910 "no SRAM instance matches $pattern"
}

proc place_bank {inst x y orientation pitch} {
  set x [expr {floor($x / $pitch) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $x
}

# survivor banks
set survivor_width [ord::dbu_to_microns [[[find_macro {u_survivor[./]u_bank0[./]u_macro$}] getMaster] getWidth]]
set survivor_height [ord::dbu_to_microns [[[find_macro {u_survivor[./]u_bank0[./]u_macro$}] getMaster] getHeight]]
set east_x [expr {$core_right - $survivor_width}]
set west_x [expr {$east_x - $gap - $survivor_width}]
set north_y [expr {$core_top - $survivor_height}]

set survivor_west [place_bank [find_macro {u_survivor[./]u_bank0[./]u_macro$}] $west_x $north_y R0 $pitch]
place_bank [find_macro {u_survivor[./]u_bank1[./]u_macro$}] $east_x $north_y R0 $pitch
place_bank [find_macro {u_survivor[./]u_bank2[./]u_macro$}] $west_x $core_bottom MX $pitch
place_bank [find_macro {u_survivor[./]u_bank3[./]u_macro$}] $east_x $core_bottom MX $pitch

# capture banks
set capture_width [ord::dbu_to_microns [[[find_macro {u_capture[./]u_bank0[./]u_macro$}] getMaster] getWidth]]
set capture_height [ord::dbu_to_microns [[[find_macro {u_capture[./]u_bank0[./]u_macro$}] getMaster] getHeight]]
set capture_y [expr {$core_top - $capture_height}]
set bank1_x [place_bank [find_macro {u_capture[./]u_bank1[./]u_macro$}] [expr {$survivor_west - $gap - $capture_width}] $capture_y R0 $pitch]
place_bank [find_macro {u_capture[./]u_bank0[./]u_macro$}] [expr {$bank1_x - $gap - $capture_width}] $capture_y R0 $pitch
