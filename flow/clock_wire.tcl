# Wire corrections of the clock trees' placement estimate by class of net
# (the layout's CLOCK_WIRE_TABLE, written by scripts/flow/clock_wire_fit.py).
# A class is the role of the net's driver, the kind of its loads, its
# routing rule and, for nets inside a branch, the placement region of its
# driver. None of these depends on where the placement puts a cell, so a
# table fitted on one layout holds for another placement of the same
# floorplan and tree scripts, but each outline has a table of its own.

proc clock_wire_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# input pins of a net, less the router's antenna diodes
proc clock_wire_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A branch driver stands on the trunk, behind the pads that delay its
# branch, and drives the stub to its branch point.
proc clock_wire_tap {driver} {
  set input [[$driver findITerm A] getNet]
  while {$input ne "NULL"} {
    set feed [clock_wire_driver $input]
    if {$feed eq "NULL" || ![regexp {^clock_(trunk|pad)_} [$feed getName] -> role]} {
      return 0
    }
    if {$role eq "trunk"} {
      return 1
    }
    set input [[$feed findITerm A] getNet]
  }
  return 0
}

proc clock_wire_kind {net} {
  set driver [clock_wire_driver $net]
  if {$driver eq "NULL"} {
    return root
  }
  if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {![regexp {^clock_(trunk|branch|leaf|pad)_} [$driver getName] -> role]} {
    utl::error FLW 984 "clock net [$net getName] is driven by [$driver getName], which is no tree cell"
  }
  if {$role eq "leaf"} {
    foreach iterm [clock_wire_loads $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return sram
      }
    }
  }
  if {$role eq "branch" && [clock_wire_tap $driver]} {
    return tap
  }
  return $role
}

# a rule by its name and its wire width on each routing layer (um)
proc clock_wire_rule {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return default
  }
  set block [ord::get_db_block]
  set widths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    set layer_rule [$rule getLayerRule $layer]
    if {$level > 0 && $level <= [$block getMaxRoutingLayer] && $layer_rule ne "NULL"} {
      lappend widths [expr {[$layer_rule getWidth] / double([$block getDbUnitsPerMicron])}]
    }
  }
  return "[$rule getName]:[join $widths /]"
}

# Nets inside a branch carry less capacitance per micron in a sparsely
# routed region (west) than in a dense one (decoder), so they are classed
# by the region that holds their driver. The trunk and the stubs from it
# cross regions and take none.
proc clock_wire_region {net kind} {
  if {$kind ni {branch leaf gate pad}} {
    return -
  }
  set block [ord::get_db_block]
  if {![info exists ::clock_wire_regions]} {
    set ::clock_wire_regions {}
    foreach name {west equalizer carrier decoder port} {
      set property [odb::dbStringProperty_find $block "region $name"]
      if {$property eq "NULL"} {
        utl::error FLW 985 "region $name not recorded by the floorplan"
      }
      dict set ::clock_wire_regions $name [$property getValue]
    }
  }
  set box [[clock_wire_driver $net] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  dict for {name boxes} $::clock_wire_regions {
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        return $name
      }
    }
  }
  return outside
}

proc clock_wire_class {net} {
  set kind [clock_wire_kind $net]
  return [list $kind [clock_wire_rule $net] [clock_wire_region $net $kind]]
}

# every net of the trees from the clock ports down to the sinks
proc clock_wire_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock {clk_core clk_afe clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 986 "no clock port $clock with a net"
    }
    set pending [list [$port getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      lappend nets $net
      foreach iterm [clock_wire_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^clock_(trunk|branch|leaf|pad)_} [$inst getName]]} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  return $nets
}

# timing nets of the tree cells and gates, by database net
proc clock_wire_sta_nets {} {
  set nets {}
  foreach inst [sta::network_leaf_instances] {
    set cell [sta::sta_to_db_inst $inst]
    if {![regexp {^clock_(trunk|branch|leaf|pad)_} [$cell getName]] && [[$cell getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      set net [$pin net]
      if {$net ne "NULL"} {
        dict set nets [sta::sta_to_db_net $net] $net
      }
    }
  }
  return $nets
}

# A row gives a class's routed length over its Steiner length, its wire
# resistance and capacitance per routed micron, and the via resistance at
# each pin. A row that names a pin (instance/pin) comes from a table of
# per-sink offsets, which holds for the one placement it was measured on.
set ::clock_wire_columns {kind rule region nets length_factor res_ohm_um cap_ff_um pin_ohm}

proc clock_wire_read {path} {
  if {![file exists $path]} {
    utl::error FLW 976 "missing $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $lines {
    set first [lindex [split $line \t] 0]
    if {[string index $line 0] ne "#" && [string match */* $first]} {
      utl::error FLW 978 "$path names the clock sink $first: per-sink offsets belong to one placement, not to the tree"
    }
  }
  if {![string match "# generated by scripts/flow/clock_wire_fit.py from *" [lindex $lines 0]]} {
    utl::error FLW 977 "unparsed line in $path, which scripts/flow/clock_wire_fit.py did not write: [lindex $lines 0]"
  }
  set ::clock_wire {}
  set header 0
  foreach line [lrange $lines 1 end] {
    if {[string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne $::clock_wire_columns} {
        utl::error FLW 977 "unparsed line in $path, not the columns $::clock_wire_columns: $line"
      }
      set header 1
      continue
    }
    if {[llength $fields] != [llength $::clock_wire_columns]} {
      utl::error FLW 977 "unparsed line in $path: $line"
    }
    foreach value [lrange $fields 3 end] {
      if {![string is double -strict $value] || $value <= 0} {
        utl::error FLW 977 "unparsed line in $path: $line"
      }
    }
    dict set ::clock_wire [lrange $fields 0 2] [lrange $fields 4 end]
  }
  if {![dict size $::clock_wire]} {
    utl::error FLW 977 "no class in $path"
  }
  set ::clock_wire_file $path
}

# Each tree net is estimated again on the command scene (slow in the flow)
# with its class's values along the Steiner tree and at every pin. The wire
# and cut values are put back afterwards, so that every later estimate of a
# signal net keeps those of flow/setrc.tcl.
proc clock_wire_estimate {} {
  set scene [sta::cmd_scene]
  set classes {}
  foreach net [clock_wire_nets] {
    dict lappend classes [clock_wire_class $net] $net
  }
  dict for {class nets} $classes {
    if {![dict exists $::clock_wire $class]} {
      utl::error FLW 979 "$::clock_wire_file has no row for the class \"[join $class]\" of [[lindex $nets 0] getName] and [expr {[llength $nets] - 1}] other tree nets"
    }
  }

  # kept values, SI units
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend cuts $layer [est::layer_resistance $layer $scene]
    }
  }
  set signal [list [est::wire_signal_resistance $scene] [est::wire_signal_capacitance $scene]]
  set clock [list [est::wire_clk_resistance $scene] [est::wire_clk_capacitance $scene]]

  # Leaf nets are estimated with the signal values and the others with the
  # clock values, so both are set. A pin's via resistance is the mean of
  # the cut layers, so every cut layer is set.
  set sta_nets [clock_wire_sta_nets]
  dict for {class nets} $classes {
    lassign [dict get $::clock_wire $class] factor res cap pin
    set res [expr {$factor * $res * 1e6}]
    set cap [expr {$factor * $cap * 1e-9}]
    foreach command {set_h_wire_signal_rc_cmd set_v_wire_signal_rc_cmd set_h_wire_clk_rc_cmd set_v_wire_clk_rc_cmd} {
      est::$command $scene $res $cap
    }
    foreach {layer value} $cuts {
      est::set_layer_rc_cmd $layer $scene $pin 0.0
    }
    foreach net $nets {
      est::estimate_parasitic_net [dict get $sta_nets $net]
    }
  }

  est::set_h_wire_signal_rc_cmd $scene {*}$signal
  est::set_v_wire_signal_rc_cmd $scene {*}$signal
  est::set_h_wire_clk_rc_cmd $scene {*}$clock
  est::set_v_wire_clk_rc_cmd $scene {*}$clock
  foreach {layer value} $cuts {
    est::set_layer_rc_cmd $layer $scene $value 0.0
  }
  sta::delays_invalid
  set count 0
  dict for {class nets} $classes {
    incr count [llength $nets]
  }
  return [list $count [dict size $classes]]
}
