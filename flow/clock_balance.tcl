# Sizing and balancing of the clock trees that flow/clock_tree.tcl built,
# on the legal placement, with propagated clocks and placement parasitics
# at the slow corner.
#
# Pins are looked up from the timing graph's side and mapped to database
# pins, never by name: a name that holds escaped brackets
# (u_survivor/read_done\[2\]...) is not always found by get_pins (STA-0363),
# and the load behind it was then silently left out.
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::microns [$::block getDbUnitsPerMicron]
set block $::block
set db $::db

# Output transition at which a tree buffer is given the next drive up,
# below the 150 ps that the clock pins must meet at slow, because routed
# wire adds to the placement estimate.
set ::clock_slew_bound 0.110

# A pad stage is an sg13g2_buf_2 that drives one tree input: 0.128 ns at
# slow and 2.35 ns for each pF that it drives. A pad goes in only where the
# whole stage fits under the goal. Pads read about 4% slower on the
# extraction than on this estimate, and in the build of 629bebb, which
# padded from three quarters of a stage, padded registers ended 53 ps later
# than the latest unpadded one.
set ::clock_pad_cell sg13g2_buf_2
set ::clock_pad_delay 0.128
set ::clock_pad_slope 2.35

# SRAM clock pins lead their registers by the time that the banks hold
# their inputs after the clock (see flow/clock_tree.tcl).
set ::clock_sram_lead 0.45

proc clock_cell {inst} {
  return [regexp {^clock_(trunk|branch|leaf|pad)_} [$inst getName]]
}

# database pin to timing pin, for every cell of the clock network
proc map_pins {} {
  array unset ::timing_pin
  foreach inst [sta::network_leaf_instances] {
    set cell [sta::sta_to_db_inst $inst]
    set master [$cell getMaster]
    if {![clock_cell $cell] && [$master findMTerm CLK] eq "NULL" && [$master findMTerm A_CLK] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      set ::timing_pin([sta::sta_to_db_pin $pin]) $pin
    }
  }
}

proc timing_pin {iterm} {
  if {![info exists ::timing_pin($iterm)]} {
    utl::error FLW 970 "no timing pin for [$iterm getName]"
  }
  return $::timing_pin($iterm)
}

# The tree below a net: its nodes (tree cells and gates, by their input
# pin) and its sinks (register and SRAM clock pins), with each node's
# children.
proc walk {net parent} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[clock_cell $inst] || [$master findMTerm GCLK] ne "NULL"} {
      dict lappend ::children $parent $iterm
      set output [expr {[clock_cell $inst] ? [$inst findITerm X] : [$inst findITerm GCLK]}]
      walk [$output getNet] $iterm
    } else {
      dict lappend ::children $parent $iterm
      lappend ::sinks $iterm
    }
  }
}

# The placement estimate misses what routing does to clock nets. On the
# layout of release 1.1 the trunk, whose rule doubles its spacing, read 25%
# less capacitance on the extraction than on the estimate, branch and leaf
# nets from 4% less to 15% more by region, and the vias from a pin up to
# the routed layers came to 33 to 70 ohm against the estimate's one cut of
# 20 ohm. Every tree net is therefore estimated again with the values of
# its class (flow/clock_wire.tcl) from the layout's table (CLOCK_WIRE_TABLE),
# after every estimate of the whole block.
source [file join [file dirname [info script]] clock_wire.tcl]
clock_wire_read $::env(CLOCK_WIRE_TABLE)

proc clock_estimate {} {
  estimate_parasitics -placement
  set ::clock_wire_nets [clock_wire_estimate]
}

proc arrival {iterm} {
  return [get_property [timing_pin $iterm] arrival_max_rise]
}

# latest arrival that a sink may have
proc goal_of {iterm goal} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return [expr {$goal - $::clock_sram_lead}]
  }
  return $goal
}

# least room under each node, below the goal
proc room {node goal} {
  if {![dict exists $::children $node]} {
    set value [expr {[goal_of $node $goal] - [arrival $node]}]
  } else {
    set value 1e9
    foreach child [dict get $::children $node] {
      set value [expr {min($value, [room $child $goal])}]
    }
  }
  dict set ::room $node $value
  return $value
}

# Pads go in from the top down, each node taking what its whole subtree
# can take less what its parents took already. Sinks are never padded
# alone.
proc pad {node taken} {
  set free [expr {[dict get $::room $node] - $taken}]
  set first [expr {$::clock_pad_delay + $::clock_pad_slope * [get_property [lindex [get_lib_pins [[[$node getInst] getMaster] getName]/[[$node getMTerm] getName]] 0] capacitance]}]
  set stages 0
  if {$free >= $first && [dict exists $::children $node]} {
    set stages [expr {1 + int(($free - $first) / ($::clock_pad_delay + $::clock_pad_slope * 0.0025))}]
  }
  if {$stages > 0 && [$node getNet] ne "NULL"} {
    set net [$node getNet]
    set inst [$node getInst]
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($::microns) - 4.0}]
    set y [expr {[$box yMin] / double($::microns)}]
    set load $node
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name clock_pad_[incr ::clock_pad_count]
      set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_pad_cell] $name]
      $buffer setLocation [expr {round($x * $::microns)}] [expr {round($y * $::microns)}]
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $::block ${name}_out]
      $out setSigType CLOCK
      $load disconnect
      $load connect $out
      [$buffer findITerm X] connect $out
      set load [$buffer findITerm A]
    }
    $load connect $net
    incr ::clock_pads $stages
    set taken [expr {$taken + $first + ($stages - 1) * ($::clock_pad_delay + $::clock_pad_slope * 0.0025)}]
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      pad $child $taken
    }
  }
}

proc tree_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[clock_cell $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc worst_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [timing_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc report_arrivals {stage} {
  foreach clock {clk_core clk_afe clk_reg} {
    set ::children {}
    set ::sinks {}
    walk [[$::block findBTerm $clock] getNet] root
    set registers {}
    set srams {}
    foreach sink $::sinks {
      if {[[[$sink getInst] getMaster] isBlock]} {
        lappend srams [arrival $sink]
      } else {
        lappend registers [arrival $sink]
      }
    }
    set line [format "%s %s: %d registers, arrival %.3f to %.3f ns, spread %.3f ns" $stage $clock [llength $registers] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
      [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
    if {[llength $srams]} {
      append line [format ", SRAMs %.3f to %.3f ns" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
    }
    utl::info FLW 971 $line
  }
}

set_propagated_clock [all_clocks]
clock_estimate
map_pins

# drive by measured transition
for {set pass 0} {$pass < 3} {incr pass} {
  set resized 0
  foreach inst [tree_cells] {
    if {[worst_slew $inst] <= $::clock_slew_bound} {
      continue
    }
    set master [[$inst getMaster] getName]
    set next [dict get {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 {}} $master]
    if {$next ne ""} {
      $inst swapMaster [$db findMaster $next]
      incr resized
    }
  }
  utl::info FLW 972 "clock tree sizing pass [expr {$pass + 1}]: $resized buffers resized"
  if {!$resized} {
    break
  }
  clock_estimate
}
report_arrivals sized

# The builder sizes each leaf for about 90 ps, and the sizing above only
# steps up. A leaf that drives registers alone is stepped down while the
# transition at its loads stays within the bound and none of its registers
# comes later than the latest register of its clock, which is the goal of
# the pads below, so the delay that the step adds takes the place of pads.
set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
set leaf_steps 0
set leaf_area 0.0
foreach clock {clk_core clk_afe clk_reg} {
  set ::children {}
  set ::sinks {}
  walk [[$block findBTerm $clock] getNet] root
  set latest 0.0
  set registers [dict create]
  foreach sink $::sinks {
    if {![[[$sink getInst] getMaster] isBlock]} {
      set latest [expr {max($latest, [arrival $sink])}]
      dict set registers $sink 1
    }
  }
  foreach inst [tree_cells] {
    if {![string match clock_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {![llength $loads] || [llength [lmap load $loads {expr {[dict exists $registers $load] ? [continue] : $load}}]]} {
      continue
    }
    while {[dict exists $smaller [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      $inst swapMaster [$db findMaster [dict get $smaller [$master getName]]]
      set later [tcl::mathfunc::max {*}[lmap load $loads {arrival $load}]]
      if {[worst_slew $inst] > $::clock_slew_bound || $later > $latest} {
        $inst swapMaster $master
        break
      }
      set leaf_area [expr {$leaf_area + ([$master getWidth] - [[$inst getMaster] getWidth]) * double([$master getHeight]) / $::microns / $::microns}]
      incr leaf_steps
    }
  }
}
clock_estimate
utl::info FLW 955 [format "clock leaves stepped down %d times, %.0f um2" $leaf_steps $leaf_area]
report_arrivals "leaves stepped down"

# Two rounds of pads, each on fresh arrivals. The goal of a clock is its
# latest register as built, and stays so in the second round.
set ::clock_pads 0
set ::clock_pad_count 0
for {set round 0} {$round < 2} {incr round} {
  foreach clock {clk_core clk_afe clk_reg} {
    set ::children {}
    set ::sinks {}
    set ::room {}
    set net [[$block findBTerm $clock] getNet]
    walk $net root
    if {![info exists ::clock_goal($clock)]} {
      set ::clock_goal($clock) 0.0
      foreach sink $::sinks {
        if {![[[$sink getInst] getMaster] isBlock]} {
          set ::clock_goal($clock) [expr {max($::clock_goal($clock), [arrival $sink])}]
        }
      }
    }
    set goal $::clock_goal($clock)
    foreach node [dict get $::children root] {
      room $node $goal
      pad $node 0.0
    }
  }
  clock_estimate
  map_pins
  report_arrivals "balanced [expr {$round + 1}]"
}
utl::info FLW 973 "$::clock_pads clock pad buffers"
utl::info FLW 987 "[lindex $::clock_wire_nets 0] clock nets estimated by [lindex $::clock_wire_nets 1] classes of $::clock_wire_file"
