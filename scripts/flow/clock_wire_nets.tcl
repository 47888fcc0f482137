# Clock tree nets and sinks of one database at slow, as tab-separated files
# for scripts/flow/clock_wire_fit.py. Called from the project's root with
# ODB, NETS and SINKS in the environment. With SPEF the parasitics are the
# extraction's, and each routed net also gets its length by layer. Without
# SPEF they are the placement estimate that flow/clock_balance.tcl balances
# on, corrected by the table TABLE where it is given, and each net gets the
# length of its estimated Steiner tree.
foreach name {ODB NETS SINKS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set table [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : ""}]
foreach path [concat $::env(ODB) $spef $table] {
  if {![file exists $path]} {
    puts "error: missing $path"
    exit 1
  }
}
read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
source flow/clock_wire.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set tree_nets [clock_wire_nets]
set sta_nets [clock_wire_sta_nets]

# Steiner length of each net: the tree estimated again at 1 fF/um
if {$spef eq ""} {
  set_wire_rc -signal -resistance 1e-9 -capacitance 1e-3
  set_wire_rc -clock -resistance 1e-9 -capacitance 1e-3
  estimate_parasitics -placement
  foreach net $tree_nets {
    set steiner([$net getName]) [expr {[[dict get $sta_nets $net] wire_capacitance [sta::cmd_scene] max] * 1e15}]
  }
}

if {$spef ne ""} {
  # sign-off's extraction divides names with |, the flow's with /
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source flow/setrc.tcl
  estimate_parasitics -placement
  if {$table ne ""} {
    clock_wire_read $table
    clock_wire_estimate
  }
}
set ::clock_tree_built 1
source constraints/func/eqrx_150.sdc
set_propagated_clock [all_clocks]

# Timing pins are found from the timing graph's side, never by name (names
# with escaped brackets are not always found by get_pins, STA-0363).
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -of_objects $instance] {
    set timing_pin([sta::sta_to_db_pin $pin]) $pin
  }
}

proc arrival {iterm} {
  set value [get_property $::timing_pin($iterm) arrival_max_rise]
  if {![string is double -strict $value]} {
    puts "error: no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  return $value
}

# Branches of clk_core by where their sinks lie, the way flow/clock_tree.tcl
# named them: each branch driver on the trunk takes the name that most of
# its sinks have.
set regions {}
foreach name {west equalizer carrier decoder port} {
  set property [odb::dbStringProperty_find $block "region $name"]
  if {$property eq "NULL"} {
    puts "error: region $name not recorded by the floorplan"
    exit 1
  }
  dict set regions $name [$property getValue]
}
set core [$block getCoreArea]
set channel_bottom [expr {[$core yMin] / double($microns)}]
set channel_top [expr {[$core yMax] / double($microns)}]
set survivor_west [expr {[$core xMax] / double($microns)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_survivor/* [$inst getName]]} {
    set box [$inst getBBox]
    set survivor_west [expr {min($survivor_west, [$box xMin] / double($microns))}]
    if {[$box yMin] / double($microns) > [$core yMin] / double($microns) + 1.0} {
      set channel_top [expr {min($channel_top, [$box yMin] / double($microns))}]
    } else {
      set channel_bottom [expr {max($channel_bottom, [$box yMax] / double($microns))}]
    }
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

proc sink_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::microns}]
  if {[[$inst getMaster] isBlock]} {
    if {[string match u_capture/* [$inst getName]]} {
      return capture
    }
    return [expr {$y > $::channel_middle ? "north" : "south"}]
  }
  dict for {name boxes} $::regions {
    foreach box $boxes {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        return $name
      }
    }
  }
  if {$x >= $::survivor_west} {
    return [expr {$y > $::channel_middle ? "north" : "south"}]
  }
  return [expr {$x < [lindex [lindex [dict get $::regions west] 0] 2] ? "west" : "equalizer"}]
}

# the branch of every net and sink
set kinds {}
foreach net $tree_nets {
  dict set kinds $net [clock_wire_kind $net]
}
proc sinks_below {net} {
  set sinks {}
  foreach iterm [clock_wire_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^clock_(trunk|branch|leaf|pad)_} [$inst getName]]} {
      lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc label_below {net name} {
  dict set ::branch_of $net $name
  foreach iterm [clock_wire_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^clock_(trunk|branch|leaf|pad)_} [$inst getName]]} {
      label_below [[$inst findITerm X] getNet] $name
    } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      label_below [[$inst findITerm GCLK] getNet] $name
    } else {
      dict set ::sink_branch $iterm $name
    }
  }
}
set ::branch_of {}
set ::sink_branch {}
foreach net $tree_nets {
  if {[dict get $kinds $net] eq "tap"} {
    set votes {}
    foreach sink [sinks_below $net] {
      dict incr votes [sink_place $sink]
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    label_below $net $name
    set input [[[clock_wire_driver $net] findITerm A] getNet]
    while {[string match clock_pad_* [[clock_wire_driver $input] getName]]} {
      dict set ::branch_of $input $name
      set input [[[clock_wire_driver $input] findITerm A] getNet]
    }
  }
}
foreach clock {clk_afe clk_reg} {
  label_below [[$block findBTerm $clock] getNet] $clock
}
foreach net $tree_nets {
  if {![dict exists $::branch_of $net]} {
    dict set ::branch_of $net [dict get $kinds $net]
  }
}

# one line a net
set tech [ord::get_db_tech]
set columns {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0 || ([$layer getType] eq "CUT" && [$layer getName] ne "Cont")} {
    lappend columns [$layer getNumber] [$layer getName] [expr {[$layer getRoutingLevel] > 0}]
  }
}
set stream [open $::env(NETS) w]
set header {net kind rule region branch driver master feed loads pin_ff cap_ff res_ohm steiner_um input_ns output_ns output_slew_ns wire_max_ns wire_mean_ns}
foreach {number name routing} $columns {
  lappend header $name
}
puts $stream [join $header \t]
foreach net $tree_nets {
  set sta_net [dict get $sta_nets $net]
  set driver [clock_wire_driver $net]
  set cap [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set res -
  if {$spef ne ""} {
    set res [format %.2f [rsz::sum_parasitic_network_resist $sta_net]]
  }
  set length [expr {[info exists steiner([$net getName])] ? [format %.2f $steiner([$net getName])] : "-"}]
  set input -
  set output -
  set slew -
  set loads [clock_wire_loads $net]
  set wire_max -
  set wire_mean -
  if {$driver ne "NULL"} {
    set out_pin [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set in_pin [$driver findITerm [expr {[[$driver getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set input [format %.5f [arrival $in_pin]]
    set output [format %.5f [arrival $out_pin]]
    set slew [format %.5f [get_property $::timing_pin($out_pin) slew_max]]
    set delays [lmap iterm $loads {expr {[arrival $iterm] - $output}}]
    set wire_max [format %.5f [tcl::mathfunc::max {*}$delays]]
    set wire_mean [format %.5f [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$delays]] / [llength $delays]}]]
  }
  set row [list [$net getName] {*}[clock_wire_class $net] [dict get $::branch_of $net] \
    [expr {$driver eq "NULL" ? "-" : [$driver getName]}] [expr {$driver eq "NULL" ? "-" : [[$driver getMaster] getName]}] \
    [expr {$driver eq "NULL" ? "-" : [[$in_pin getNet] getName]}] [llength $loads] [format %.3f [expr {[$sta_net pin_capacitance [sta::cmd_scene] max] * 1e15}]] [format %.3f $cap] $res $length $input $output $slew $wire_max $wire_mean]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set lengths [drt::route_layer_lengths $wire]
  }
  foreach {number name routing} $columns {
    if {$wire eq "NULL"} {
      lappend row -
    } else {
      set value [lindex $lengths $number]
      lappend row [expr {$routing ? [format %.3f [ord::dbu_to_microns $value]] : $value}]
    }
  }
  puts $stream [join $row \t]
}
close $stream

# one line a sink
set stream [open $::env(SINKS) w]
puts $stream [join {sink clock branch driver arrival_ns} \t]
set count 0
foreach clock {clk_core clk_afe clk_reg} {
  foreach sink [sinks_below [[$block findBTerm $clock] getNet]] {
    set driver [clock_wire_driver [$sink getNet]]
    if {![dict exists $::sink_branch $sink]} {
      puts "error: [[$sink getInst] getName]/[[$sink getMTerm] getName] under [$driver getName] is in no branch"
      exit 1
    }
    puts $stream [join [list [[$sink getInst] getName]/[[$sink getMTerm] getName] $clock [dict get $::sink_branch $sink] \
      [$driver getName] [format %.5f [arrival $sink]]] \t]
    incr count
  }
}
close $stream
puts "[llength $tree_nets] clock nets written to $::env(NETS), $count sinks to $::env(SINKS)"
