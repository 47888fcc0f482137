# Spare cells for metal-only changes, placed once global placement and its
# repair are done. Nothing in the flow sizes or removes a cell whose output
# is open, so they carry no dont_touch, which would also keep them off the
# supplies. A group stands at every point of a square grid over the
# core wherever the rows under it are free of SRAMs and their keep-outs, so
# the grid is the same in every region and in the channel. Inputs are tied
# low through tie cells and outputs are left open. Spare flip-flops are
# clocked from the clk_core port, so the tree builder hangs them on ungated
# leaves beside the registers, take the reset and scan enable of the nearest
# ungated clk_core register, and join the core scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

# group mix, in the order the cells are laid out
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_mux2_1 6
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_inv_1 2
  sg13g2_buf_4 1
  sg13g2_dlygate4sd3_1 1
}
set spare_pitch 200.0
set spare_row_length 40.0
set spare_tie_fanout 8

proc spare_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![info exists ::spare_buffer($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set ::spare_buffer($master) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $::spare_buffer($master)
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# rows by their lower edge, each as a list of spans
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_bottoms [lsort -integer [dict keys $rows]]
set first_row [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]

proc row_span {rows y left right} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach span [dict get $rows $y] {
    lassign $span xmin xmax orient
    if {$xmin <= $left && $xmax >= $right} {
      return $orient
    }
  }
  return ""
}

# cells of one group, laid out row by row from the grid point
set group_masters {}
dict for {name count} $spare_mix {
  for {set k 0} {$k < $count} {incr k} {
    lappend group_masters [$db findMaster $name]
  }
}
set tied_inputs 0
foreach master $group_masters {
  if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
    incr tied_inputs
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr tied_inputs
    }
  }
}
for {set k 0} {$k < ceil($tied_inputs / double($spare_tie_fanout))} {incr k} {
  lappend group_masters [$db findMaster sg13g2_tielo]
}
set site [$first_row getSite]
set site_width [$site getWidth]
set length [expr {round($spare_row_length * $microns / $site_width) * $site_width}]
set layout {}
set x 0
set row 0
foreach master $group_masters {
  if {$x + [$master getWidth] > $length} {
    set x 0
    incr row
  }
  lappend layout [list $master $x $row]
  incr x [$master getWidth]
}
set group_rows [expr {$row + 1}]

# region of a point, from the boxes that the floorplan recorded
set region_boxes {}
foreach name {west equalizer carrier decoder port} {
  set property [odb::dbStringProperty_find $block "region $name"]
  if {$property eq "NULL"} {
    utl::error FLW 980 "the floorplan recorded no region $name"
  }
  dict set region_boxes $name [$property getValue]
}

set survivor_west 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_survivor* [$inst getName]]} {
    set survivor_west [expr {min($survivor_west, [[$inst getBBox] xMin] / double($microns))}]
  }
}

proc region_of {boxes survivor_west x y} {
  dict for {name list} $boxes {
    foreach box $list {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        return $name
      }
    }
  }
  return [expr {$x >= $survivor_west ? "channel" : "other"}]
}

# Ungated clk_core registers lend their reset and scan enable nets. Both
# are buffer trees by now, so a spare joins the branch of its neighbour
# rather than the root, which would carry every spare's wire.
# A reset synchronizer's own stages are no donors: their reset comes from
# the port through buffers alone, and a spare on it is an unsynchronized
# reset crossing.
proc reset_from_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![spare_is_buffer $inst] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set core_clock [[$block findBTerm clk_core] getNet]
set donors {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  set reset [$inst findITerm RESET_B]
  set enable [$inst findITerm SCE]
  if {[[$iterm getMTerm] getName] ne "CLK" || $reset eq "NULL" || [$reset getNet] eq "NULL"
      || $enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set driver [[$reset getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[reset_from_port [$reset getNet]]} {
    continue
  }
  lappend donors [list {*}[$inst getLocation] [$reset getNet] [$enable getNet]]
}
if {![llength $donors]} {
  utl::error FLW 981 "no ungated clk_core register with a reset"
}

proc nearest_donor {donors x y} {
  set best ""
  set distance 1e18
  foreach donor $donors {
    lassign $donor dx dy
    set d [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $donor
    }
  }
  return $best
}

# grid points and groups
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $microns)}]
set spare_flops {}
set counts {}
set group_count 0
for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
  set bottom [lindex $row_bottoms [expr {max(0, [lsearch -bisect -integer $row_bottoms $gy])}]]
  set first [lsearch -exact -integer $row_bottoms $bottom]
  for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
    set x0 [expr {[$core xMin] + (($gx - [$core xMin]) / $site_width) * $site_width}]
    set orients {}
    for {set r 0} {$r < $group_rows} {incr r} {
      set y [lindex $row_bottoms [expr {$first + $r}]]
      set orient [expr {$y eq "" ? "" : [row_span $rows $y $x0 [expr {$x0 + $length}]]}]
      if {$orient eq "" || ($r > 0 && $y != [lindex $row_bottoms [expr {$first + $r - 1}]] + $row_height)} {
        set orients {}
        break
      }
      lappend orients $y $orient
    }
    if {![llength $orients]} {
      continue
    }
    set column [expr {($gx - [$core xMin]) / $pitch}]
    set line [expr {($gy - [$core yMin]) / $pitch}]
    set id [format "%02d_%d" $column $line]
    set region [region_of $region_boxes $survivor_west [expr {$gx / double($microns)}] [expr {$gy / double($microns)}]]
    dict incr counts $region
    incr group_count

    set tie_nets {}
    set instances {}
    set index 0
    foreach entry $layout {
      lassign $entry master dx row
      set kind [regsub {^sg13g2_} [$master getName] {}]
      set inst [odb::dbInst_create $block $master "spare_${id}_${kind}_[incr index]"]
      $inst setOrient [lindex $orients [expr {2 * $row + 1}]]
      $inst setLocation [expr {$x0 + $dx}] [lindex $orients [expr {2 * $row}]]
      $inst setPlacementStatus PLACED
      if {$kind eq "tielo"} {
        set net [odb::dbNet_create $block "spare_${id}_low[llength $tie_nets]"]
        [$inst findITerm L_LO] connect $net
        lappend tie_nets $net
      }
      lappend instances $inst
    }

    # tie every free input, at most a tie cell's fanout on each
    set tied 0
    foreach inst $instances {
      set flop [expr {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"}]
      foreach iterm [signal_inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin ne "D"} {
          continue
        }
        $iterm connect [lindex $tie_nets [expr {$tied / $spare_tie_fanout}]]
        incr tied
      }
      if {$flop} {
        lassign [nearest_donor $donors {*}[$inst getLocation]] dx dy reset enable
        [$inst findITerm CLK] connect $core_clock
        [$inst findITerm RESET_B] connect $reset
        [$inst findITerm SCE] connect $enable
        lappend spare_flops $inst
      }
    }
  }
}

# core scan chains, followed from their input ports through buffers
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[spare_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc scan_chain {block port} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] > 1} {
      utl::error FLW 982 "scan chain from $port branches at [$net getName]"
    }
    if {![llength $next]} {
      return $chain
    }
    lappend chain [lindex $next 0]
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
}

set chains {}
for {set k 0} {$k < 8} {incr k} {
  dict set chains $k [scan_chain $block "scan_core_in\[$k\]"]
}

# Each spare flip-flop goes ahead of the nearest register of a chain that has
# not yet taken its share, so the chains grow evenly. A synchronizer's second
# stage keeps its first stage ahead of it.
set share [expr {int(ceil([llength $spare_flops] / 8.0))}]
set taken {}
foreach spare $spare_flops {
  lassign [$spare getLocation] x y
  set best ""
  set distance 1e18
  dict for {k chain} $chains {
    if {[dict exists $taken $k] && [dict get $taken $k] >= $share} {
      continue
    }
    set previous ""
    foreach inst $chain {
      if {![regexp {(^|/)stage1\M} $previous]} {
        lassign [$inst getLocation] rx ry
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$d < $distance} {
          set distance $d
          set best [list $k $inst]
        }
      }
      set previous [$inst getName]
    }
  }
  lassign $best k register
  set input [$register findITerm SCD]
  set net [$input getNet]
  $input disconnect
  [$spare findITerm SCD] connect $net
  set output [odb::dbNet_create $block "[$spare getName]_scan_q"]
  [$spare findITerm Q] connect $output
  $input connect $output
  dict incr taken $k
}

foreach port {scan_core_in[0] scan_core_in[1] scan_core_in[2] scan_core_in[3] scan_core_in[4] scan_core_in[5]
              scan_core_in[6] scan_core_in[7] scan_afe_in scan_reg_in} {
  utl::info FLW 932 "chain $port to [regsub {_in} $port {_out}]: [llength [scan_chain $block $port]] registers"
}

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  }
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  }
}
utl::info FLW 983 [format "%d spare groups of %d cells (%s), %.0f um2, %.2f%% of the standard-cell area" \
  $group_count [llength $group_masters] [join [lmap {name count} $counts {format "%s %d" $name $count}] ", "] \
  $area [expr {100.0 * $area / $cells}]]

global_connect
