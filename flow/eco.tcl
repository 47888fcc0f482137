source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

proc read_corner_spef {corner file} {
  set channel [open $file]
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  sta::set_path_divider $divider
  read_spef -corner $corner $file
  sta::set_path_divider /
}

proc report_state {title} {
  puts "eco $title"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco %s %s setup wns %.3f tns %.3f hold wns %.3f tns %.3f" $title $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  puts [format "eco %s failing endpoints setup %d hold %d, slew %d, capacitance %d" $title \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  report_checks -path_delay max -fields {capacitance slew fanout}
  report_checks -path_delay min
}

# A buffer beside the driver of a net takes its whole load. Its new net is
# named apart from it, because a net and an instance of one name make the
# parasitics' nodes ambiguous (STA-1652).
proc buffer_driver {net name} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$net getFirstOutput] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name $name -net_name ${name}_net \
    -location [list $x $y]
}

proc failing_setup_paths {} {
  find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1
}

# Setup repair buffers and resizes, but never buffers a net with a single
# load, so a long wire into one load stays on the path. Such wires on failing
# paths get a buffer beside their driver.
proc buffer_long_wires {block length} {
  set microns [$block getDbUnitsPerMicron]
  set nets {}
  foreach end [failing_setup_paths] {
    foreach pin [[$end path] pins] {
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]
          || $net in $nets} {
        continue
      }
      lassign [lmap iterm [$net getITerms] {[$iterm getInst] getLocation}] from to
      set distance [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]))
        / double($microns)}]
      if {$distance > $length} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    buffer_driver $net eco_wire
  }
  return [llength $nets]
}

# Setup repair also strings single buffers (rebuffer*) along side paths and
# then fails on them. Runs of three or more on failing paths are bypassed by
# hand, since remove_buffers would merge their nets' stale global routes
# (GRT-0703).
proc bypass_buffer_chains {} {
  set buffers {}
  foreach end [failing_setup_paths] {
    set chain {}
    foreach pin [concat [[$end path] pins] {{}}] {
      if {$pin ne "" && [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_inst [get_cells -of_objects $pin]]}]
      if {$inst ne "NULL" && [string match rebuffer* [lindex [split [$inst getName] /] end]]} {
        lappend chain $inst
        continue
      }
      if {[llength $chain] >= 3} {
        lappend buffers {*}$chain
      }
      set chain {}
    }
  }
  set buffers [lsort -unique $buffers]
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    est::estimate_parasitic_net [get_nets [$input getName]]
  }
  return [llength $buffers]
}

# pins and places of every signal net, to find what the repair touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] $signature
  }
  return $pins
}

# parasitics
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  # Sign-off writes the clock tree's names with plain slashes where the tree
  # builder escaped them, so they are renamed to match its parasitics.
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
    }
  }
  foreach corner $::env(CORNERS) {
    read_corner_spef $corner [glob $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  }
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  read_spef $::env(RESULTS_DIR)/6_0_eco.spef
}

# The constraints are read after the parasitics, because the port budgets
# count from the mean clock arrival on the extracted tree.
set ::clock_tree_built 1
source $::env(EQRX_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Nets that the resizer changes are estimated from their placement, while
# every other net keeps the parasitics read above. The global routes that
# the database holds are too stale to rebuffer from (RSZ-0074).
est::set_parasitics_src placement
report_state before

# repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

remove_fillers
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design_helper

# The resizer leaves memory data outputs over their 60 fF limit, so each
# of those gets a buffer beside its pin.
set report $::env(REPORTS_DIR)/eco_capacitance.rpt
report_check_types -max_capacitance -violators > $report
set channel [open $report]
set overloaded [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} [read $channel]]
close $channel
foreach pin $overloaded {
  buffer_driver [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] eco_load
}

# Setup repair keeps every buffer, because removing one merges the global
# routes of its nets too.
repair_timing_helper -setup -skip_buffer_removal
puts "eco long wires buffered [buffer_long_wires $block 100]"
repair_timing_helper -setup -skip_buffer_removal
puts "eco chained buffers bypassed [bypass_buffer_chains]"

# Hold is repaired on the extracted parasitics, so its margin is 0.05 ns
# rather than the flow's 0.15 ns, which covers the flow's estimates.
repair_timing -hold -hold_margin 0.05 -setup_margin $::env(SETUP_SLACK_MARGIN) -match_cell_footprint -verbose
report_state repaired

# legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute the nets whose pins changed or moved
set rerouted 0
dict for {name signature} [net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $signature} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco cells added [expr {[llength [$block getInsts]] - $cells_before}], wires removed $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

# antennas
set passes 0
while {[check_antennas] && $passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr passes
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_state after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
