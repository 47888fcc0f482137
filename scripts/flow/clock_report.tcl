# Clock insertion delay, skew and the distance of the port registers from
# each clock's mean arrival, one corner per session (CORNER = slow, typ or
# fast) on a routed database with its parasitics. Called from the
# project's root with ODB and SPEF in the environment.
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_db $::env(ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}
read_spef $::env(SPEF)
source constraints/func/clocks.sdc
set_propagated_clock [all_clocks]

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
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

# insertion delay and spread over every register and macro clock pin
set interfaces {clk_core {mac_* ""} clk_afe {afe_* ""} clk_reg {reg_* ""}}
foreach clock {clk_core clk_afe clk_reg} {
  set arrivals {}
  set unclocked 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "direction == input && is_clock == 1"] {
    set arrival [clock_arrival $pin]
    if {$arrival eq "-INF" || $arrival < -1e6} {
      incr unclocked
      continue
    }
    lappend arrivals $arrival
  }
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  puts [format "%s %s: %d sinks (%d without an arrival), insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $corner $clock [llength $arrivals] $unclocked [lindex $sorted 0] [lindex $sorted end] $mean \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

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
    set distance [expr {[clock_arrival $pin] - $mean}]
    if {abs($distance) > abs($worst)} {
      set worst $distance
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%s %s: %d port registers, farthest %+.3f ns from the mean (%s)" \
    $corner $clock [llength [lsort -unique $port_pins]] $worst $worst_pin]
}
