# Clock insertion delay, skew and the distance of the port registers from
# each clock's mean arrival, one corner per session (CORNER = slow, typ or
# fast). Called from the project's root with ODB and either SPEF or
# PARASITICS (placement or global_routing) in the environment. TABLE names a
# file for the figures as tab-separated records, to which NETWORK=1 adds the
# cell kinds, the tree's levels and the hold cells' loads, and ACTIVITY (an
# activity file of sign-off's) the power of every instance.
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(ODB)
define_corners $corner
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  # sign-off's extraction divides names with |, the flow's with /
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
  read_spef $::env(SPEF)
  sta::set_path_divider /
  set parasitics spef
} else {
  # The fit has slow and fast values only, so typ is estimated with the slow ones.
  source flow/setrc.tcl
  set parasitics $::env(PARASITICS)
  estimate_parasitics -$parasitics
}
set ::clock_tree_built 1
source constraints/func/eqrx_150.sdc
set_propagated_clock [all_clocks]

set table [expr {[info exists ::env(TABLE)] ? [open $::env(TABLE) w] : ""}]
proc record {args} {
  if {$::table ne ""} {
    puts $::table [join $args \t]
  }
}
record session $corner $parasitics

# nets the SPEF leaves out
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set missing {}
  foreach line [split [sta::redirect_string_end] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {($pin ne "" && [$pin net] ne "NULL") || [get_ports -quiet $name] ne ""} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] driven nets have no parasitics in $::env(SPEF), the first [lindex $missing 0]"
  }
}

proc clock_arrival {pin {side max}} {
  return [get_property $pin arrival_${side}_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$input != [$iterm isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isSequential] && ![string match *slgcp* [[$inst getMaster] getName]]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} {
            continue
          }
          if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# insertion delay and spread over register and SRAM clock pins
set interfaces {clk_core {mac_* ""} clk_afe {afe_* ""} clk_reg {reg_* ""}}
foreach clock {clk_core clk_afe clk_reg} {
  set late {register {} sram {}}
  set middle {register {} sram {}}
  set unclocked {register 0 sram 0}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock == 1"] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match *slgcp* $cell]} {
      continue
    }
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "sram" : "register"}]
    set arrival [clock_arrival $pin]
    if {$arrival eq "-INF" || $arrival < -1e6} {
      dict incr unclocked $kind
      record unclocked $corner $clock [get_full_name $pin]
      continue
    }
    dict lappend late $kind $arrival
    dict lappend middle $kind [expr {($arrival + [clock_arrival $pin min]) / 2}]
  }
  foreach kind {register sram} {
    set sorted [lsort -real [dict get $late $kind]]
    if {![llength $sorted]} {
      if {$kind eq "register"} {
        error "$clock reaches no register"
      }
      record insertion $corner $clock $kind 0 - - - -
      continue
    }
    set average [mean $sorted]
    puts [format "%s %s: %d %s pins (%d without an arrival), insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $corner $clock [llength $sorted] $kind [dict get $unclocked $kind] [lindex $sorted 0] [lindex $sorted end] $average \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    record insertion $corner $clock $kind [llength $sorted] [lindex $sorted 0] $average [lindex $sorted end] \
      [mean [dict get $middle $kind]]
    if {$kind eq "register"} {
      set registers $average
    }
  }

  # registers that take or drive the clock's ports, through up to six gates
  set port_pins {}
  foreach port [get_ports [lindex [dict get $interfaces $clock] 0]] {
    foreach inst [port_registers [[ord::get_db_block] findBTerm [get_full_name $port]]] {
      lappend port_pins [get_pins [$inst getName]/CLK]
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [lsort -unique $port_pins] {
    set distance [expr {[clock_arrival $pin] - $registers}]
    if {abs($distance) > abs($worst)} {
      set worst $distance
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s %s: %d port registers, farthest %+.3f ns from the mean (%s)" \
    $corner $clock [llength [lsort -unique $port_pins]] $worst $worst_pin]
  record ports $corner $clock [llength [lsort -unique $port_pins]] $worst $worst_pin
}

if {[info exists ::env(NETWORK)] && $::env(NETWORK)} {
  set block [ord::get_db_block]
  set routing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      lappend routing [$layer getNumber]
    }
  }

  # whether no output of an instance is on a net
  proc outputs_open {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return 0
      }
    }
    return 1
  }

  proc plain {name} {
    return [string map {\\ {}} $name]
  }

  proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }

  # Unrouted nets are measured as a rectilinear spanning tree over their
  # pins, which stays within 1.5 times the Steiner length.
  proc net_length {net} {
    if {$net eq "NULL"} {
      return {0 none}
    }
    if {[$net getWire] ne "NULL"} {
      set lengths [drt::route_layer_lengths [$net getWire]]
      set total 0
      foreach number $::routing {
        incr total [lindex $lengths $number]
      }
      return [list [ord::dbu_to_microns $total] routed]
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "[$iterm getName] has no position"
      }
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [lindex $points 0] x0 y0
    set left [lrange $points 1 end]
    set distances [lmap point $left {expr {abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0)}}]
    set total 0
    while {[llength $left]} {
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      incr total [lindex $distances $nearest]
      lassign [lindex $left $nearest] x0 y0
      set left [lreplace $left $nearest $nearest]
      set distances [lreplace $distances $nearest $nearest]
      set distances [lmap point $left distance $distances {
        expr {min($distance, abs([lindex $point 0] - $x0) + abs([lindex $point 1] - $y0))}
      }]
    }
    return [list [ord::dbu_to_microns $total] placement]
  }

  # clock tree, level by level from each clock's port
  set physical {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
  set tree {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      record net $clock_name 0 [get_full_name $source] {*}[net_length $net]
      set nets [list [list $net port]]
      for {set level 1} {[llength $nets]} {incr level} {
        set next {}
        foreach {net driver} [concat {*}$nets] {
          foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
              continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [get_lib_cells -quiet [$master getName]]
            if {[$master getType] in $physical} {
              continue
            } elseif {[string match *slgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
              set role gate
            } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
              set role tree
            } else {
              if {[$master isBlock]} {
                set kind sram
              } elseif {[$master isSequential] && ![string match *slgcp* [$master getName]]} {
                set kind register
              } else {
                set kind other
              }
              record sink $clock_name [expr {$level - 1}] $driver $kind [plain [$iterm getName]]
              continue
            }
            set name [plain [$inst getName]]
            if {[dict exists $tree $name]} {
              error "$name is reached twice from the clock ports"
            }
            dict set tree $name $role
            set driven NULL
            foreach output [$inst getITerms] {
              if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                set driven [$output getNet]
                lappend next [list $driven $role]
              }
            }
            record tree $clock_name $level $role $name [$master getName] [area $master] {*}[net_length $driven]
          }
        }
        set nets $next
      }
    }
  }

  # every instance's kind
  set kinds {}
  set holds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain [$inst getName]]
    if {[dict exists $tree $name]} {
      set kind [dict get $tree $name]
    } elseif {[string match *slgcp* $cell]} {
      set kind gate
    } elseif {[$master isBlock]} {
      if {![string match RM_IHPSG13_* $cell]} {
        error "$name: unknown macro $cell"
      }
      set kind sram
    } elseif {[$master getType] in $physical} {
      set kind physical
    } elseif {[get_lib_cells -quiet $cell] eq ""} {
      error "$name: $cell is of type [$master getType] and has no timing model"
    } elseif {[string match spare_* $name] && [outputs_open $inst]} {
      # an unused spare, not a hold cell even where it is a delay cell
      set kind spare
    } elseif {[string match sg13g2_dlygate* $cell] || [regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
      set kind hold
      lappend holds $inst
    } elseif {[$master isSequential]} {
      set kind register
    } else {
      set kind combinational
      set lib_cell [get_lib_cells $cell]
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$iterm getName]]]} {
            error "$name carries a clock but is not reached from a clock port"
          }
        }
      }
    }
    dict set kinds $name $kind
    record cell $name $cell $kind [area $master]
  }

  # pins the hold cells drive, through buffers and inverters
  set queue $holds
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set name [plain [$inst getName]]
    set loads 0
    foreach output [$inst getITerms] {
      if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        record load $name port [$bterm getIoType] [$bterm getName]
        incr loads
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        set kind [dict get $kinds [plain [$load getName]]]
        if {$kind eq "physical"} {
          continue
        }
        set cell [get_lib_cells -quiet [[$load getMaster] getName]]
        if {$kind eq "combinational" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
          set kind repeater
          lappend queue $load
        }
        record load $name $kind [[$load getMaster] getName] [plain [$iterm getName]]
        incr loads
      }
    }
    if {!$loads} {
      record load $name none - -
    }
  }
}

# power of every instance, annotated as sign-off's power run does
if {[info exists ::env(ACTIVITY)] && $::env(ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(ACTIVITY)
  set origins {}
  foreach inst [sta::network_leaf_instances] {
    record power [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]]
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      dict incr origins [lindex [get_property $pin activity] 2]
    }
  }
  dict for {origin count} $origins {
    record activity $origin $count
  }
}

record end
if {$table ne ""} {
  close $table
}
