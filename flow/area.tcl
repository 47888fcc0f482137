# Area recovery. The floorplan check holds the core to 62%, and each die
# stands at its area limit, so two kinds of cell area that serve no function
# are taken out:
#
# - The floorplan's tie repair gives every constant pin a tie cell of its
#   own, so each SRAM's constant pins (byte masks, BIST inputs, the delay
#   selects) take one tie cell a pin. The floorplan stage shares the ties of
#   one kind at one SRAM by runs of at most eight pins along its pin edge,
#   the kit's fanout limit. Tie nets are constants and are not timed.
# - Cells that repair upsized on paths that no longer need it. The resizer's
#   power recovery downsizes them after the global routing stage's repair
#   (flow/recover.tcl). Delay cells are kept out of it, since it otherwise
#   swaps repeaters on long wires for them. A downsized cell whose output then reads less setup
#   slack than the margin, or a transition over the given bound, takes its
#   former size again, worst slack first.
#
# The ECO stage can run both again in its first round (ECO_AREA_RECOVERY=1),
# with the clock leaf resizing below (ECO_LEAF_TRANSITION).

# Shares the single-pin tie cells of each macro, by kind, in runs of at most
# FANOUT pins taken in order along the macro's pins. The middle cell of a run
# stays and drives the run. Returns the count of cells removed.
proc share_macro_ties {block fanout} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
      continue
    }
    set net [[lindex $outputs 0] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} {
      continue
    }
    set box [$load getBBox]
    dict lappend groups [list [[$load getInst] getName] $master] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst $load]
  }
  set removed 0
  dict for {key members} $groups {
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set run [lrange $members $first [expr {$first + $fanout - 1}]]
      set keep [lindex $run [expr {[llength $run] / 2}]]
      set kept [[lindex [lmap iterm [[lindex $keep 2] getITerms] \
        {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
      foreach member $run {
        if {$member eq $keep} {
          continue
        }
        lassign $member x y inst load
        # The timing network is edited by its own commands: odb edits of
        # annotated nets crashed OpenROAD here.
        set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        set old [[$load getNet] getName]
        disconnect_pin [sta::find_net $old] $pin
        delete_instance [sta::find_instance [$inst getName]]
        delete_net [sta::find_net $old]
        connect_pin [sta::find_net [$kept getName]] $pin
        incr removed
      }
    }
  }
  return $removed
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return {}
}

# Power recovery with the setup margin, then the reversal described above.
# Returns the cells downsized, the cells taken back, and the area recovered
# in um2.
proc recover_area {block margin transition} {
  set microns [$block getDbUnitsPerMicron]
  set masters [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set masters [$inst getName] $master
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $microns / $microns}]
  }
  set delay_cells [get_lib_cells */sg13g2_dlygate*]
  set_dont_use $delay_cells
  repair_timing -recover_power 100 -setup_margin $margin
  unset_dont_use $delay_cells
  if {[llength $::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }

  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [$inst getMaster]} {
      lappend resized $inst
    }
  }
  set back 0
  set order {}
  foreach inst $resized {
    set pin [output_pin $inst]
    set slack [expr {$pin eq {} ? 1e9 : [get_property $pin slack_max]}]
    lappend order [list [expr {$slack eq "INF" ? 1e9 : $slack}] $inst]
  }
  foreach entry [lsort -real -index 0 $order] {
    set inst [lindex $entry 1]
    set pin [output_pin $inst]
    if {$pin eq {}} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {($slack ne "INF" && $slack < $margin) || [get_property $pin slew_max] > $transition} {
      replace_cell [sta::find_instance [$inst getName]] [[dict get $masters [$inst getName]] getName]
      incr back
    }
  }
  set after 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set after [expr {$after + [$master getWidth] * double([$master getHeight]) / $microns / $microns}]
  }
  return [list [llength $resized] $back [format %.0f [expr {$area - $after}]]]
}

# The tree builder sizes each leaf for about 90 ps of transition at the slow
# corner (flow/clock_tree.tcl), 60 ps inside the 150 ps clock-pin limit.
# Each leaf that drives registers and clock gates only is stepped down to
# the next smaller buffer of the tree while the slowest transition at its
# loads stays within TARGET, read on the extraction. Leaves of the SRAM
# clock pins keep their size, since the banks' hold at the fast corner rests
# on their arrival. Returns the steps taken and the area recovered in um2.
proc resize_clock_leaves {block target} {
  set microns [$block getDbUnitsPerMicron]
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
  set steps 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]]} {
      continue
    }
    set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set sta_inst [sta::find_instance [$inst getName]]
    while {[dict exists $smaller [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      set next [dict get $smaller [$master getName]]
      replace_cell $sta_inst $next
      set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
      if {$worst > $target} {
        replace_cell $sta_inst [$master getName]
        break
      }
      set after [$inst getMaster]
      set area [expr {$area + ([$master getWidth] - [$after getWidth]) * double([$master getHeight]) / $microns / $microns}]
      incr steps
    }
  }
  return [list $steps [format %.0f $area]]
}
