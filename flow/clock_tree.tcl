# The clock trees are built here, ahead of the tree builder, which then
# finds every clock root skipped and adds nothing. Their plan is in the
# floorplan notes (Clock tree).

# The hook is sourced inside a procedure, so what the procedures below
# share is global.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::microns [$::block getDbUnitsPerMicron]
set block $::block
set microns $::microns
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($microns)}] [expr {[$core yMin] / double($microns)}] \
  [expr {[$core xMax] / double($microns)}] [expr {[$core yMax] / double($microns)}]]
set core_box $::core_box
set ::clock_count 0

# Buffers by drive, with the load that each drives at about 90 ps of output
# transition at the slow corner (the kit's tables at 0.1 ns input slew).
# Above the leaves a buffer is loaded to 60% of that, which makes a stage
# about 30 ps faster where there are few cells to pay for it.
set ::clock_buffers {sg13g2_buf_2 0.022 sg13g2_buf_4 0.045 sg13g2_buf_8 0.089 sg13g2_buf_16 0.177}
set ::clock_upper_load 0.6
set ::clock_wire_cap 0.000181

# Repeaters of the trunk are sg13g2_buf_16, one every 900 um or less:
# 163 fF of wire and the taps. At 1,100 um the far ends reached 160 ps of
# transition at slow.
set ::clock_trunk_buffer sg13g2_buf_16
set ::clock_repeater_distance 900.0

# A branch with a load further from the trunk than the layout's stub limit
# keeps its driver at its centre, fed by a tap buffer on the trunk. Driven
# from the trunk, the 2:1 outline's survivor rows reached 179 ps of
# transition at slow across about 1,000 um of stub and row.
set ::clock_stub_limit [expr {[info exists ::env(CLOCK_STUB_LIMIT)] ? $::env(CLOCK_STUB_LIMIT) : 0.0}]

# A bank holds its inputs up to 0.34 ns after its clock at the fast corner,
# longer than a register and its wire take to change them (about 0.25 ns),
# so each bank's clock pin has a buffer of its own at the pin that enters
# its branch three stages higher than a register's leaf: about 0.45 ns at
# slow and 0.25 ns at fast ahead of the registers that drive it.
set ::clock_sram_height 3

# an SRAM's clock pin, or a cell's centre
proc location_of {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

proc pin_capacitance {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::clock_pin_cap($key)]} {
    set port [lindex [get_lib_pins $key] 0]
    if {$port eq ""} {
      utl::error FLW 960 "no timing view of $key"
    }
    set ::clock_pin_cap($key) [get_property $port capacitance]
  }
  return $::clock_pin_cap($key)
}

# pins and wire that a buffer at the given point drives
proc load_of {x y items} {
  set load 0.0
  set wire 0.0
  foreach item $items {
    lassign $item iterm ix iy
    set load [expr {$load + [pin_capacitance $iterm]}]
    set wire [expr {$wire + abs($ix - $x) + abs($iy - $y)}]
  }
  # a star overstates a cluster's wire by about a third
  return [expr {$load + 0.7 * $wire * $::clock_wire_cap}]
}

# smallest buffer that drives the loads from the given point
proc buffer_for {x y items {share 1.0}} {
  set load [load_of $x $y $items]
  foreach {master limit} $::clock_buffers {
    if {$load <= $share * $limit} {
      return $master
    }
  }
  return [lindex $::clock_buffers end-1]
}

proc clamp_to_core {x y} {
  lassign $::core_box left bottom right top
  return [list [expr {min(max($x, $left + 2.0), $right - 12.0)}] [expr {min(max($y, $bottom + 2.0), $top - 6.0)}]]
}

# a buffer at (x, y) on a net of its own, driving the given items
proc add_buffer {role master x y items} {
  set name clock_${role}_[incr ::clock_count]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign [clamp_to_core $x $y] x y
  $inst setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# An item is {input_pin x y stages_below registers_below}. A cluster's
# buffer stands at its items' centroid, weighted by their registers.
proc centroid {items} {
  set x 0.0
  set y 0.0
  set weight 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1] * [lindex $item 4]}]
    set y [expr {$y + [lindex $item 2] * [lindex $item 4]}]
    incr weight [lindex $item 4]
  }
  return [list [expr {$x / $weight}] [expr {$y / $weight}] $weight]
}

proc buffer_item {role items} {
  lassign [centroid $items] x y weight
  set share [expr {$role eq "leaf" ? 1.0 : $::clock_upper_load}]
  set inst [add_buffer $role [buffer_for $x $y $items $share] $x $y $items]
  set height [tcl::mathfunc::max {*}[lmap item $items {lindex $item 3}]]
  return [list [$inst findITerm A] $x $y [expr {$height + 1}] $weight]
}

# Groups of at most size items, by halving the set across its longer side
# so that each half holds a whole number of groups.
proc clusters {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {round(double($count) * (($groups + 1) / 2) / $groups)}]
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]] $size] [clusters [lrange $sorted $first end] $size]]
}

# whether the largest buffer drives the items from their centroid
proc fits {items share} {
  lassign [centroid $items] x y
  return [expr {[load_of $x $y $items] <= $share * [lindex $::clock_buffers end]}]
}

# Clusters of at most size, halved again until the largest buffer drives
# each of them, so that no cluster wire is too long for the clock slew
# bound.
proc fitting_clusters {items share size} {
  set fitted {}
  foreach group [clusters $items $size] {
    if {[llength $group] > 1 && ![fits $group $share]} {
      lappend fitted {*}[fitting_clusters $group $share [expr {max(1, [llength $group] / 2)}]]
      continue
    }
    lappend fitted $group
  }
  return $fitted
}

# Raises the lowest items by one stage of cluster buffers at a time, until
# at most eight remain, all stand at the same height and one buffer can
# drive them.
proc grow {items} {
  while {1} {
    set heights [lsort -integer -unique [lmap item $items {lindex $item 3}]]
    if {[llength $heights] == 1 && [llength $items] <= 8 && ([llength $items] == 1 || [fits $items 1.0])} {
      return $items
    }
    set low [lindex $heights 0]
    set raised {}
    set kept {}
    foreach item $items {
      if {[lindex $item 3] == $low} {
        lappend raised $item
      } else {
        lappend kept $item
      }
    }
    set role [expr {$low == 0 ? "leaf" : "branch"}]
    set groups [fitting_clusters $raised 1.0 8]
    if {[llength $heights] == 1 && [llength $groups] == [llength $raised]} {
      # items too far apart to share a buffer stay apart
      return $items
    }
    foreach group $groups {
      lappend kept [buffer_item $role $group]
    }
    set items $kept
  }
}

# loads of a clock net, as items
proc net_loads {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend items [list $iterm {*}[location_of $iterm] 0 1]
  }
  return $items
}

# A gate's registers get their own subtree under one buffer, and the gate
# moves beside that buffer.
proc gated_item {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set loads [net_loads $output]
  foreach item $loads {
    set master [[[lindex $item 0] getInst] getMaster]
    if {[$master isBlock] || [[lindex $item 0] getMTerm] ne [$master findMTerm CLK]} {
      utl::error FLW 961 "[[[lindex $item 0] getInst] getName] behind gate [$gate getName] is not a register"
    }
  }
  set top [grow $loads]
  lassign [centroid $top] x y weight
  set master [buffer_for $x $y $top $::clock_upper_load]
  set driver [add_buffer branch $master $x $y $top]
  set height [expr {[lindex $top 0 3] + 2}]

  # The gate drives 23 fF at 160 ps of transition, so an sg13g2_buf_16
  # (16 fF) gets a small buffer ahead of it.
  if {$master eq "sg13g2_buf_16"} {
    set driver [add_buffer branch sg13g2_buf_4 [expr {$x - 2.0}] $y [list [list [$driver findITerm A] $x $y 0 1]]]
    incr height
  }
  [$driver findITerm A] connect $output
  lassign [clamp_to_core [expr {$x - 4.0}] $y] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $::microns)}] [expr {round($gate_y * $::microns)}]
  return [list [$gate findITerm CLK] $gate_x $gate_y $height $weight]
}

# Loads of a clock root: registers, gates with their subtrees, and SRAMs.
proc root_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [location_of $iterm] x y
      set y [expr {$y + ($y > [lindex $::core_box 3] / 2 ? -12.0 : 12.0)}]
      set leaf [add_buffer leaf sg13g2_buf_4 $x $y [list [list $iterm $x $y 0 1]]]
      lappend items [list [$leaf findITerm A] $x $y [expr {1 + $::clock_sram_height}] 1]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      lappend items [gated_item $inst]
    } elseif {[$master findMTerm CLK] ne "NULL" && [$iterm getMTerm] eq [$master findMTerm CLK]} {
      lappend items [list $iterm {*}[location_of $iterm] 0 1]
    } else {
      utl::error FLW 962 "clock load [$iterm getName] is neither a register, a gate nor an SRAM"
    }
  }
  return $items
}

# A chain of repeaters along a path of two legs (x first, then y). It
# starts at the first point and drives the given input pin; the pin of its
# first repeater is returned.
proc repeater_chain {role from to stages input} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set load $input
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set inst [add_buffer $role $::clock_trunk_buffer $x $y [list [list $load $x $y 0 1]]]
    set load [$inst findITerm A]
  }
  return $load
}

proc port_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]]
}

proc stages_for {from to} {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  return [expr {max(1, int(ceil($length / $::clock_repeater_distance)))}]
}

# a branch point: its loads' subtree under one driver, at their centroid
proc branch_point {items} {
  set top [grow $items]
  lassign [centroid $top] x y weight
  set driver [add_buffer branch [buffer_for $x $y $top $::clock_upper_load] $x $y $top]
  return [list [$driver findITerm A] $x $y [expr {[lindex $top 0 3] + 1}] $weight]
}

# clk_core branches
set regions {}
foreach name {west equalizer carrier decoder port} {
  set property [odb::dbStringProperty_find $block "region $name"]
  if {$property eq "NULL"} {
    utl::error FLW 963 "region $name not recorded by the floorplan"
  }
  dict set regions $name [$property getValue]
}

# the channel between the survivor rows
set channel_bottom [lindex $core_box 1]
set channel_top [lindex $core_box 3]
set survivor_west [lindex $core_box 2]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_survivor/* [$inst getName]]} {
    set box [$inst getBBox]
    set survivor_west [expr {min($survivor_west, [$box xMin] / double($microns))}]
    if {[$box yMin] / double($microns) > [lindex $core_box 1] + 1.0} {
      set channel_top [expr {min($channel_top, [$box yMin] / double($microns))}]
    } else {
      set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($microns))}]
    }
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

proc branch_of {item regions survivor_west channel_middle} {
  set iterm [lindex $item 0]
  lassign [lrange $item 1 2] x y
  set inst [$iterm getInst]
  # an SRAM's own leaf stands for the SRAM
  if {[string match clock_leaf_* [$inst getName]]} {
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set inst [$load getInst]
      }
    }
  }
  if {[[$inst getMaster] isBlock]} {
    if {[string match u_capture/* [$inst getName]]} {
      return capture
    }
    return [expr {$y > $channel_middle ? "north" : "south"}]
  }
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        return $name
      }
    }
  }
  if {$x >= $survivor_west} {
    return [expr {$y > $channel_middle ? "north" : "south"}]
  }
  return [expr {$x < [lindex [lindex [dict get $regions west] 0] 2] ? "west" : "equalizer"}]
}

set core_net [[$block findBTerm clk_core] getNet]
set branches {}
foreach item [root_items $core_net] {
  dict lappend branches [branch_of $item $regions $survivor_west $channel_middle] $item
}
set points {}
dict for {name items} $branches {
  set point [branch_point $items]
  dict set points $name $point
  utl::info FLW 965 [format "clk_core branch %s: %d loads, %d registers, centre (%.0f, %.0f), %d stages" $name \
    [llength $items] [lindex $point 4] {*}[lrange $point 1 3]]
}

# The trunk runs from the pin up to the middle of the channel and west along
# it, with a repeater at the pin and then one every repeater distance. Each
# branch taps the segment that passes it, through a stub from the trunk to
# its branch point. Branches that tap early, or are shallow, are delayed to
# the latest one by flow/clock_balance.tcl, which measures them, rather than
# here by counting stages: a clock gate or a long cluster wire costs up to
# twice a buffer stage.
set pin [port_location clk_core]
set rise [expr {abs($channel_middle - [lindex $pin 1])}]
set west_end [tcl::mathfunc::min {*}[lmap point [dict values $points] {lindex $point 1}]]
set length [expr {$rise + [lindex $pin 0] - $west_end}]
set segments [expr {int(ceil($length / $::clock_repeater_distance))}]
proc trunk_point {pin rise distance} {
  if {$distance <= $rise} {
    return [list [lindex $pin 0] [expr {[lindex $pin 1] + ($::channel_middle > [lindex $pin 1] ? $distance : -$distance)}]]
  }
  return [list [expr {[lindex $pin 0] - ($distance - $rise)}] $::channel_middle]
}
set ::channel_middle $channel_middle
set spacing [expr {$length / $segments}]
dict for {name point} $points {
  set along [expr {$rise + [lindex $pin 0] - [lindex $point 1]}]
  dict set taps $name [expr {min($segments - 1, int($along / $spacing))}]
}

# repeaters from the west end back to the pin, each with the taps of its segment
set load ""
for {set segment [expr {$segments - 1}]} {$segment >= 0} {incr segment -1} {
  lassign [trunk_point $pin $rise [expr {$segment * $spacing}]] x y
  set items {}
  if {$load ne ""} {
    lappend items [list $load $x $y 0 1]
  }
  dict for {name point} $points {
    if {[dict get $taps $name] != $segment} {
      continue
    }
    # The branch driver stands on the trunk, so that the stub to its loads
    # is its own load and not the trunk's (the trunk's transition fell from
    # 128 to 104 ps at slow, and the tree's latest arrival by 90 ps).
    set driver [[lindex $point 0] getInst]
    lassign [clamp_to_core [lindex $point 1] $channel_middle] tap_x tap_y
    set reach 0.0
    foreach load [[[$driver findITerm X] getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lassign [location_of $load] load_x load_y
        set reach [expr {max($reach, abs($load_x - $tap_x) + abs($load_y - $tap_y))}]
      }
    }
    if {$::clock_stub_limit > 0.0 && $reach > $::clock_stub_limit} {
      set stub [list [list [lindex $point 0] [lindex $point 1] [lindex $point 2] 0 1]]
      set tap [add_buffer branch [buffer_for $tap_x $tap_y $stub $::clock_upper_load] $tap_x $tap_y $stub]
      lappend items [list [$tap findITerm A] $tap_x $tap_y 0 1]
      utl::info FLW 928 [format "clk_core branch %s reaches %.0f um from the trunk: driver kept at (%.0f, %.0f) behind a tap buffer" \
        $name $reach [lindex $point 1] [lindex $point 2]]
    } else {
      $driver setLocation [expr {round($tap_x * $::microns)}] [expr {round($tap_y * $::microns)}]
      lappend items [list [lindex $point 0] [lindex $point 1] $channel_middle 0 1]
    }
    utl::info FLW 966 [format "clk_core branch %s taps trunk segment %d" $name $segment]
  }
  if {[llength $items] > 8} {
    utl::error FLW 964 "trunk segment $segment has [llength $items] loads, more than the kit's fanout limit"
  }
  set load [[add_buffer trunk $::clock_trunk_buffer $x $y $items] findITerm A]
}
$core_net setSigType CLOCK
$load connect $core_net

# clk_afe and clk_reg: one branch each, fed from the pin
foreach clock {clk_afe clk_reg} {
  set net [[$block findBTerm $clock] getNet]
  set point [branch_point [root_items $net]]
  set pin [port_location $clock]
  set feed [repeater_chain trunk $pin [lrange $point 1 2] [stages_for $pin [lrange $point 1 2]] [lindex $point 0]]
  $feed connect $net
  utl::info FLW 967 [format "%s branch: centre (%.0f, %.0f), %d stages" $clock {*}[lrange $point 1 3]]
}
utl::info FLW 968 "$::clock_count clock buffers placed"

# Trunk nets at twice the width and spacing on Metal3 to Metal5. With the
# kit's default rule the far end of a trunk segment read 155 ps of transition
# at slow on the extraction, against the 150 ps clock-path bound, where the
# placement estimate had given 104 ps. With the rule on every layer, the
# router left the pin buffer's Metal1 pin unconnected to its net, so Metal1
# and Metal2 keep the default rule.
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set factor [expr {$name in {Metal1 Metal2} ? 1 : 2}]
  lappend widths $name [expr {$factor * [$layer getWidth] / double($::microns)}]
  lappend spacings $name [expr {$factor * [$layer getSpacing] / double($::microns)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    [[$inst findITerm X] getNet] setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
utl::info FLW 969 "$trunk_nets trunk nets on the rule clock_trunk"

# The tree builder finds these roots skipped and builds nothing.
set_cts_config -skip_nets {clk_core clk_afe clk_reg}
