# Clock arrival at slow of every register and SRAM clock pin, as tab-
# separated lines: sink (instance/pin), the tree cell that drives it, and
# the latest rising arrival in ns. Called from the project's root with ODB
# and OUT in the environment, and SPEF for an extraction; without SPEF the
# arrivals are those of the placement estimate that flow/clock_balance.tcl
# balances on (flow/setrc.tcl, propagated clocks).
foreach name {ODB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach path [concat $::env(ODB) $spef] {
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
if {$spef ne ""} {
  # sign-off's extraction divides names with |, the flow's with /
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
} else {
  source flow/setrc.tcl
  estimate_parasitics -placement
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
set out [open $::env(OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    continue
  }
  set iterm [$inst findITerm [expr {[$master isBlock] ? "A_CLK" : "CLK"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver -
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[$other getInst] getName]
    }
  }
  if {$driver eq "-"} {
    continue
  }
  set arrival [get_property $timing_pin($iterm) arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "error: no arrival at [$inst getName]/[[$iterm getMTerm] getName]"
    exit 1
  }
  puts $out "[$inst getName]/[[$iterm getMTerm] getName]\t$driver\t$arrival"
  incr count
}
close $out
puts "$count clock sinks written to $::env(OUT)"
