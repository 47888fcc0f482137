# Trial of the IQ_SWAP mapping on a placed or routed database: the change is
# mapped onto its spares in memory and each changed net is estimated at slow
# from the placement. Called from the project's root with ODB and OUT (a
# tab-separated table); the database itself is not written.
foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "error: missing $::env(ODB)"
  exit 1
}
read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
source eco/iq_swap/map.tcl
source flow/setrc.tcl
set ::clock_tree_built 1
source constraints/func/eqrx.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# rectilinear spanning tree over the pins, as the length a router needs at least
proc tree_length {points} {
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set length 0
  while {[llength $outside]} {
    set best 1e18
    set pick 0
    foreach point $outside index [lsearch -all $outside *] {
      foreach node $inside {
        set d [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$d < $best} {
          set best $d
          set pick $index
        }
      }
    }
    lappend inside [lindex $outside $pick]
    set outside [lreplace $outside $pick $pick]
    set length [expr {$length + $best}]
  }
  return $length
}

# output pins' limits, read from the Liberty text since sta gives only the
# most critical check's limit
proc output_limits {path} {
  set limits {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*default_max_(capacitance|transition)\s*:\s*([0-9.eE+-]+)} $line -> limit value]} {
      dict set limits default $limit $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin ne ""} {
      dict set limits $cell/$pin capacitance $value
    } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin ne ""} {
      dict set limits $cell/$pin transition $value
    }
  }
  close $channel
  return $limits
}
set limits [output_limits $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

set microns [[ord::get_db_block] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "# written by scripts/eco/trial_map.tcl from $::env(ODB)"
puts $out [join {net driver pins length_um wire_pf total_pf limit_pf slew_ns limit_ns} \t]
set worst_slew 0.0
set worst_cap 0.0
foreach net $eco_nets {
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $points] < 2 || $driver eq ""} {
    continue
  }
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  set wire [sta::Net_wire_capacitance [get_nets [$net getName]] [sta::cmd_scene] max]
  set pins [sta::Net_pin_capacitance [get_nets [$net getName]] [sta::cmd_scene] max]
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  foreach limit {capacitance transition} {
    set $limit [expr {[dict exists $limits $key $limit] ? [dict get $limits $key $limit] : [dict get $limits default $limit]}]
  }
  set slew [get_property $pin slew_max]
  puts $out [format "%s\t%s\t%d\t%.0f\t%.4f\t%.4f\t%s\t%.3f\t%s" [$net getName] \
    [[[$driver getInst] getMaster] getName] [llength $points] [expr {[tree_length $points] / double($microns)}] \
    [expr {$wire * 1e12}] [expr {($wire + $pins) * 1e12}] $capacitance $slew $transition]
  set worst_slew [expr {max($worst_slew, $slew)}]
  set worst_cap [expr {max($worst_cap, ($wire + $pins) * 1e12)}]
}
close $out
puts [format "trial: %d nets, worst transition %.3f ns, worst load %.4f pF" [llength $eco_nets] $worst_slew $worst_cap]
