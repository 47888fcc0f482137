# Placement regions follow the data flow from west to east, by the plan that
# the layout's settings name (REGION_PLAN).
#
# The carrier loop closes inside its own region. The tap-update loop leaves
# the equalizer at its output register (y) and comes back from the carrier
# loop's error register (e), so both crossings start at a register.
#
# The equalizer's input power and normalization (u_norm) stays in the
# equalizer region, although it lies outside both loops: its shift count
# reaches the error broadcast registers through logic, and from the east band
# that path missed by 1.2 ns at placement.
#
# Global placement treats every region as a fence. The fences are lifted
# once it is done (place.tcl), and each region's boxes stay on the block as
# the property "region NAME" for the floorplan check.
proc members {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc make_region {block name insts boxes} {
  set region [odb::dbRegion_create $block $name]
  set room 0.0
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set room [expr {$room + ($right - $left) * ($top - $bottom)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  odb::dbStringProperty_create $block "region $name" $boxes
  utl::info FLW 920 [format "region %s: %s, %d cells, %.0f um2, %.1f%% of %.0f um2" \
    $name [lmap box $boxes { lmap value $box { format %.1f $value } }] [llength $insts] [area_of $insts] [expr {100.0 * [area_of $insts] / $room}] $room]
}

# Strip. The AFE input, FIFO, preamble detector and front sequencer hold the
# west end at full height. The equalizer shares the equalizer region with
# the capture ring that feeds it, under the capture banks and up to the
# survivor banks. The carrier loop and the despreader take the west end of
# the channel between the survivor banks, next to the equalizer's output and
# ahead of the decoder, and the decoder sits in the middle of the survivor
# banks' span. The MAC link and register logic stand at the east edge. Other
# units are placed freely in the east band. The west end and the equalizer
# region split the room west of the survivor banks so that both are equally
# full. The carrier, decoder and port regions are sized from their members'
# area at 50%, and the decoder's is made as square as the channel allows, so
# that its path-metric read spans as little wire as possible.
proc strip_plan {block keepout density} {
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]

  # banks as placed
  set capture_left $core_right
  set capture_bottom $core_top
  set survivor_west $core_right
  set channel_bottom $core_bottom
  set channel_top $core_top
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {[regexp {^u_capture[./]} [$inst getName]]} {
      set capture_left [expr {min($capture_left, $left)}]
      set capture_bottom [expr {min($capture_bottom, $bottom)}]
    } elseif {$bottom > $core_bottom} {
      set survivor_west [expr {min($survivor_west, $left)}]
      set channel_top [expr {min($channel_top, $bottom)}]
    } else {
      set channel_bottom [expr {max($channel_bottom, $top)}]
    }
  }
  set channel_bottom [expr {$channel_bottom + $keepout}]
  set channel_top [expr {$channel_top - $keepout}]


  # west end and equalizer region, equally full
  set west [members $block {^(u_afe_fifo|u_preamble_detect|u_rx_front)[./]}]
  set equalizer [members $block {^(u_equalizer|u_capture)[./]}]
  set west_area [area_of $west]
  set equalizer_area [area_of $equalizer]
  set height [expr {$core_top - $core_bottom}]
  set lower [expr {$capture_bottom - $keepout - $core_bottom}]
  set low_edge $core_left
  set high_edge [expr {$capture_left - $keepout}]
  for {set step 0} {$step < 40} {incr step} {
    set west_edge [expr {($low_edge + $high_edge) / 2}]
    set west_room [expr {($west_edge - $core_left) * $height}]
    set equalizer_room [expr {($survivor_west - $keepout - $west_edge) * $lower
      + ($capture_left - $keepout - $west_edge) * ($height - $lower)}]
    if {$west_area / $west_room > $equalizer_area / $equalizer_room} {
      set low_edge $west_edge
    } else {
      set high_edge $west_edge
    }
  }
  make_region $block west $west [list [list $core_left $core_bottom $west_edge $core_top]]
  make_region $block equalizer $equalizer [list \
    [list $west_edge $core_bottom [expr {$survivor_west - $keepout}] [expr {$capture_bottom - $keepout}]] \
    [list $west_edge [expr {$capture_bottom - $keepout}] [expr {$capture_left - $keepout}] $core_top]]

  # carrier loop and despreader, at the west end of the channel
  set carrier [members $block {^(u_carrier_loop|u_despreader)[./]}]
  set width [expr {max(20.0, [area_of $carrier] / ($density * ($channel_top - $channel_bottom)))}]
  make_region $block carrier $carrier [list [list $survivor_west $channel_bottom \
    [expr {$survivor_west + $width}] $channel_top]]

  # decoder, centred on the survivor banks and as square as the channel allows
  set decoder [members $block {^(u_viterbi|u_traceback)[./]}]
  set height [expr {min($channel_top - $channel_bottom, sqrt([area_of $decoder] / $density))}]
  set width [expr {[area_of $decoder] / ($density * $height)}]
  set middle [expr {($survivor_west + $core_right) / 2}]
  set centre [expr {($channel_bottom + $channel_top) / 2}]
  make_region $block decoder $decoder [list [list [expr {$middle - $width / 2}] [expr {$centre - $height / 2}] \
    [expr {$middle + $width / 2}] [expr {$centre + $height / 2}]]]

  # MAC link and register port, at the east edge beside their pins
  set port [members $block {^(u_mac_out|u_reg_port|u_reg_file)[./]}]
  set width [expr {max(20.0, [area_of $port] / ($density * ($channel_top - $channel_bottom)))}]
  make_region $block port $port [list [list [expr {$core_right - $width}] $channel_bottom $core_right $channel_top]]
}

# Band. In a 2:1 outline the capture banks stand on both long edges at the
# west of the survivor banks, so the rows leave one band between them over
# the whole length. Every region lies in the band and is sized from its
# members' area at 50%. The west end, the equalizer, the carrier and decoder
# column and the port follow each other from west to east. In the column
# the decoder region is square, against the north row, and the carrier
# region fills the band's height under it, so both border the equalizer
# region and the decoder stays near the middle of the survivor banks.
#
# The corners west of the capture banks are left without rows, and no other
# cell may enter the west end's region. On the first trial the west end took the
# corners, and its front sequencer, strung along the north one, missed by
# 0.84 ns. With the corners free, the receive back end, which belongs to no
# region, was split between them, the west end's region and the east band,
# and its clock gate enables missed by 0.8 ns once the tree was built. The
# units outside the regions serve the equalizer, the decoder and the port.
proc band_plan {block keepout density} {
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set core_top [ord::dbu_to_microns [$core yMax]]

  # band between the rows' keep-outs
  set band_bottom $core_bottom
  set band_top $core_top
  set rows_west $core_right
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set rows_west [expr {min($rows_west, [ord::dbu_to_microns [$box xMin]] - $keepout)}]
    if {[ord::dbu_to_microns [$box yMin]] > $core_bottom} {
      set band_top [expr {min($band_top, [ord::dbu_to_microns [$box yMin]] - $keepout)}]
    } else {
      set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [$box yMax]] + $keepout)}]
    }
  }
  set band_height [expr {$band_top - $band_bottom}]

  # Rows outside the band are removed. West of the SRAM rows they make the
  # corners, and elsewhere the SRAMs and their keep-outs cover them. A
  # placement blockage would not serve: global placement counts its area
  # in every region (GPL-0301 in the port region).
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[ord::dbu_to_microns [$box yMax]] > $band_top || [ord::dbu_to_microns [$box yMin]] < $band_bottom} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  utl::info FLW 926 [format "%d rows outside the band removed, corners west of x = %.1f um left empty" $removed $rows_west]

  # west end and equalizer, over the band's height
  set edge $core_left
  foreach {name pattern} {west {^(u_afe_fifo|u_preamble_detect|u_rx_front)[./]} equalizer {^(u_equalizer|u_capture)[./]}} {
    set insts [members $block $pattern]
    set east [expr {$edge + [area_of $insts] / ($density * $band_height)}]
    make_region $block $name $insts [list [list $edge $band_bottom $east $band_top]]
    set edge $east
  }
  [$block findRegion west] setRegionType EXCLUSIVE

  # carrier loop and despreader, under a square decoder
  set decoder [members $block {^(u_viterbi|u_traceback)[./]}]
  set side [expr {sqrt([area_of $decoder] / $density)}]
  set carrier [members $block {^(u_carrier_loop|u_despreader)[./]}]
  set width [expr {[area_of $carrier] / ($density * ($band_height - $side))}]
  make_region $block carrier $carrier [list [list $edge $band_bottom [expr {$edge + $width}] [expr {$band_top - $side}]]]
  make_region $block decoder $decoder [list [list $edge [expr {$band_top - $side}] [expr {$edge + $side}] $band_top]]
  set edge [expr {$edge + max($width, $side)}]

  # MAC link and register port, at the east edge beside their pins
  set port [members $block {^(u_mac_out|u_reg_port|u_reg_file)[./]}]
  set width [expr {[area_of $port] / ($density * $band_height)}]
  if {$core_right - $width < $edge} {
    utl::error FLW 924 [format "the band ends at %.1f um, short of the regions by %.1f um" $core_right [expr {$edge + $width - $core_right}]]
  }
  make_region $block port $port [list [list [expr {$core_right - $width}] $band_bottom $core_right $band_top]]
}

set block [ord::get_db_block]
switch $::env(REGION_PLAN) {
  strip {
    strip_plan $block $::env(SRAM_KEEPOUT) 0.50
  }
  band {
    band_plan $block $::env(SRAM_KEEPOUT) 0.50
  }
  default {
    utl::error FLW 925 "unknown region plan $::env(REGION_PLAN)"
  }
}
