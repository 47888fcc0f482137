source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] buffer_chains.tcl]
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] area.tcl]
set flow_dir [file dirname [file normalize [info script]]]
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

# Setup repair buffers and resizes, but never buffers a net with a single
# load, so a long wire into one load stays on the path. Such wires on failing
# paths get a buffer beside their driver.
proc buffer_long_wires {block length name} {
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
    buffer_driver $net $name
  }
  return [llength $nets]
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
      lappend signature [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    # A trial that the resizer takes back reconnects its pin last.
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}

# Extraction with the kit's rules gives typical values. The slow corner
# takes maximum RC and the fast one minimum, at 1.12 and 0.88 times the
# typical capacitance, as in sign-off, so each corner reads a copy of the
# typical file with its capacitance unit scaled.
set capacitance_scale {slow 1.12 fast 0.88}

proc extract_corners {round} {
  set database $::env(RESULTS_DIR)/6_0_eco_$round.odb
  set typical $::env(RESULTS_DIR)/6_0_eco_$round.spef
  write_db $database
  set ::env(EXTRACT_ODB) $database
  set ::env(EXTRACT_SPEF) $typical
  exec [info nameofexecutable] -no_init -no_splash -exit $::env(ECO_EXTRACT_TCL) \
    >& $::env(LOG_DIR)/6_0_eco_extract_$round.log
  file delete $database
  foreach corner $::env(CORNERS) {
    set scaled $::env(RESULTS_DIR)/6_0_eco_${round}_$corner.spef
    set input [open $typical]
    set output [open $scaled w]
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * [dict get $::capacitance_scale $corner]}] $unit"
      }
      puts $output $line
    }
    close $input
    close $output
    read_corner_spef $corner $scaled
  }
}

# Nets that the resizer changes are estimated from their placement, with the
# wire values fitted to this extraction, while every other net keeps its
# extracted parasitics. The global routes that the database holds are too
# stale to rebuffer from (RSZ-0074).
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# The fit's wire values are medians, and a routed net is up to about 28%
# heavier at the 90th percentile. A repair judged on the median was undone by
# routing (+0.151 ns estimated, -0.224 ns extracted in the closure build), so
# the nets that a round changes are estimated at ECO_WIRE_SCALE times the
# fitted values per micron. The fast corner, where hold is judged, keeps the
# fitted values, because heavier wires there make hold look better than the
# next extraction reads. The fitted file sets the fast corner after the
# others, so its lines are applied unscaled last.
set channel [open $::env(LAYER_PARASITICS_FILE)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(set_wire_rc.*) -resistance (\S+) -capacitance (\S+)} $line -> command resistance capacitance]} {
    set scale [expr {[regexp -- {-corner fast} $command] ? 1.0 : $::env(ECO_WIRE_SCALE)}]
    {*}$command -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
}
close $channel

# Hold counts as met only at its margin, since the extraction is what
# sign-off reads. Data drivers count against the bound itself: the repair
# aims at the bound less SLEW_MARGIN, and on release 1.2 three of its own
# buffers read 0.813 to 0.827 ns once extracted, against 0.8, so the stage
# was never met. Each part of the test is printed, so that a round that
# does not end the stage says why.
# Fanout violations as sign-off counts them: the antenna diodes on a net are
# not loads. Every ECO round of the 150 MHz layouts read one violation at
# clock_trunk_1493/X (4 loads and 6 diodes over a limit of 8), which
# sign-off's electrical check passes, so no round could be met.
proc fanout_violations {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set count 0
  foreach {-> name limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s+-?\d+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 951 "fanout violation at $name, which is neither a pin nor a port"
    }
    set loads 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  if {[sta::max_fanout_violation_count] && [regexp -all {\(VIOLATED\)} $text] != [sta::max_fanout_violation_count]} {
    utl::error FLW 952 "cannot read the fanout report: [sta::max_fanout_violation_count] violations, [regexp -all {\(VIOLATED\)} $text] lines"
  }
  return $count
}

proc met {round} {
  set parts [dict create]
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    dict set parts "setup $corner" [expr {[sta::worst_slack_scene $scene max] >= 0}]
    dict set parts "hold $corner" [expr {[sta::worst_slack_scene $scene min] >= 1e-9 * $::env(ECO_HOLD_MARGIN)}]
  }
  dict set parts "slew violations" [sta::max_slew_violation_count]
  dict set parts "capacitance violations" [sta::max_capacitance_violation_count]
  dict set parts "fanout violations" [fanout_violations]
  dict set parts "drivers over [format %.2f $::data_transition] ns" [llength [slow_drivers $::data_transition]]
  set met 1
  dict for {name value} $parts {
    if {[string match "setup *" $name] || [string match "hold *" $name]} {
      set met [expr {$met && $value}]
    } else {
      set met [expr {$met && $value == 0}]
    }
  }
  puts "eco round $round met $met: [join [lmap {name value} $parts {string cat $name " " $value}] {, }]"
  return $met
}

# The resizer estimates every net that it touches, and it also leaves the
# estimate on the nets of every trial that it takes back. Hold repair takes
# back a buffer that slows its driver by more than a fifth, and the driver's
# net, read from the extraction before the trial and estimated after it,
# often looks that much heavier. On release 1.1 the survivor bank 3 address
# net u_survivor/addr[3] (26 fF extracted at fast, 48 fF estimated) was
# left estimated so, and hold repair then read +0.097 ns at A_ADDR[3] where
# every extraction read +0.037 ns. Nets whose pins are as extracted read
# the round's extraction again, and so do those whose only change is a
# resized cell, since their wires are routed again along the same pins.
# The extraction escapes the dots of a name as well as its brackets
# (g_tap\[7\]\.u_tap) and the database only the brackets, so names are
# compared without escapes.
proc read_unchanged_parasitics {round before} {
  set now [net_pins [ord::get_db_block]]
  set changed [dict create]
  dict for {name signature} $before {
    if {![dict exists $now $name]
        || [lmap pin [dict get $now $name] {lreplace $pin 2 2}] ne [lmap pin $signature {lreplace $pin 2 2}]} {
      dict set changed [string map {\\ {}} $name] 1
    }
  }
  foreach corner $::env(CORNERS) {
    set extracted $::env(RESULTS_DIR)/6_0_eco_${round}_$corner.spef
    set kept $::env(RESULTS_DIR)/6_0_eco_${round}_${corner}_kept.spef
    set input [open $extracted]
    set output [open $kept w]
    set names [dict create]
    set keep 1
    while {[gets $input line] >= 0} {
      if {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
        set keep [expr {![dict exists $changed [string map {\\ {}} $name]]}]
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      }
      if {$keep} {
        puts $output $line
      }
      if {[string match {\*END*} $line]} {
        set keep 1
      }
    }
    close $input
    close $output
    read_corner_spef $corner $kept
    file delete $kept
  }

  # Reading parasitics drops every net that the file leaves out. The nets
  # are walked from the timing side, since get_nets misses some names with
  # escaped brackets.
  foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {[dict exists $now $name]
        && (![dict exists $before $name] || [dict exists $changed [string map {\\ {}} $name]])} {
      est::estimate_parasitic_net $net
    }
  }
  return [dict size $changed]
}

# Hold repair still leaves the endpoints whose buffer it took back. Each one
# with at least 1 ns of setup slack over the margin, room for the largest
# cell at slow, gets the smallest delay cell beside its pin that brings it
# to the margin.
proc insert_hold_cells {round} {
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set margin $::env(ECO_HOLD_MARGIN)
  set pins {}
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {![$pin is_top_level_port] && [get_property $pin slack_max] > $::env(SETUP_SLACK_MARGIN) + 1.0
        && $pin ni $pins} {
      lappend pins $pin
    }
  }
  set count 0
  foreach pin $pins {
    set name eco_hold_${round}_$count
    set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name $name -net_name ${name}_net \
      -location [lmap meters [sta::pin_location $pin] {expr {1e6 * $meters}}]]
    foreach master [lrange $cells 1 end] {
      if {[get_property $pin slack_min] >= $margin} {
        break
      }
      replace_cell $cell $master
    }
    puts [format "eco round %d hold cell %s (%s) at %s, hold slack %.3f ns" $round [get_full_name $cell] \
      [get_property $cell ref_name] [get_full_name $pin] [get_property $pin slack_min]]
    incr count
  }
  return $count
}

# Data transitions. The kit's limit of 2.51 ns lets repair leave size-1
# drivers on long data nets (on release 1.1, 1,429 over 0.5 ns at slow, and
# an sg13g2_nand3_1 at 1.57 ns into the worst setup endpoint, whose setup
# time grew to 0.66 ns). The placement stage keeps the kit's limit, since
# a bound there cost the decoder region its room, so the stage holds data
# nets to 1.0 ns on the extraction. Several of those drivers come in one
# size only (sg13g2_nand3_1, sg13g2_o21ai_1), and the resizer meets a
# transition bound on a routed net with a string of small buffers along
# the wire: on release 1.1, five sg13g2_buf_2 on a 600 um net of the
# equalizer's error broadcast cost 1.1 ns, and the path failed setup by
# 0.24 ns once extracted. A driver over the bound less SLEW_MARGIN gets one
# buffer beside it instead, the smallest that meets that target.
set data_transition 1.0
set slow_target [expr {$data_transition * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

proc slow_drivers {target} {
  set nets {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial] || [$db_net isDoNotTouch]
        || [llength [$db_net getBTerms]]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [sta::is_clock $driver] || [sta::pin_sim_logic_value $driver] in {0 1}
        || [get_property $driver slew_max] <= $target
        || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    lappend nets $db_net
  }
  return $nets
}

proc buffer_slow_drivers {name target} {
  set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set count 0
  foreach net [slow_drivers $target] {
    set box [[$net getFirstOutput] getBBox]
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -net [$net getName] -buffer_name ${name}_$count \
      -net_name ${name}_${count}_net -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    foreach cell [lrange $cells 1 end] {
      if {[get_property $output slew_max] <= $target} {
        break
      }
      replace_cell $buffer $cell
    }
    incr count
  }
  return $count
}

# A net whose extraction leaves a pin unconnected is open. In rounds that
# rerouted its neighbours, the router left the clk_core trunk net
# clock_trunk_1465_out without one 214 um Metal3 segment and reported no
# violation, so such nets are routed again in the next round, and the stage
# stops if one is still open after the rounds.
proc open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    utl::error FLW 988 "cannot read report_parasitic_annotation"
  }
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports -quiet $name]
      }
      if {![llength $driver]} {
        utl::error FLW 989 "no pin or port $name from report_parasitic_annotation"
      }
      # an open output of a spare cell has no net
      set net [get_nets -quiet -of_objects $driver]
      if {![llength $net] || $net eq "NULL"} {
        continue
      }
      lappend nets [[sta::sta_to_db_net $net] getName]
    }
  }
  return [lsort -unique $nets]
}

# The floorplan buffers no input under case analysis, so test_mode reaches
# its 34 loads across the strip straight from the pin (2.63 ns of slew at the
# slow corner in sign-off, limit 2.51 ns). The resizer's fanout tree for it
# still left 2.58 ns once routed, so such a net is distributed here: a buf_16
# beside the pin drives one buf_8 for each group of at most eight loads,
# grouped along the strip and placed at the group's centre.
proc buffer_input_nets {block} {
  set microns [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] < 2} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend loads [list [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    }
    set box [$bterm getBBox]
    # Brackets of a bus port stay out of the new names: the extraction and the
    # netlist escape them differently, and sign-off then finds no parasitics
    # for the buffered nets.
    set name input_[string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]]
    set trunk [[$block findITerm [lindex $loads 0 0]] getNet]
    set sorted [lsort -real -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [$trunk getName] -load_pins [get_pins [lmap load $group {lindex $load 0}]] \
        -buffer_name ${name}_$first -net_name ${name}_${first}_net -location [list $x $y]
    }
    incr count
  }
  return $count
}

# wiring of the clock nets with a non-default rule, the trunks
proc trunk_wires {block} {
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [shape_names [wire_shapes [$net getWire]]]
    }
  }
  return $wires
}

# Routes the named nets in flow/eco_route.tcl, in a session of its own read
# from a DEF, with every other net held as special wiring, and copies their
# wires and guides back, with those of the neighbours that the route
# released. OPTIONS are settings of eco_route.tcl. Returns the nets copied,
# or an error if the route failed, with the design as it was.
proc held_route {block tag names {options {}}} {
  set folder $::env(OBJECTS_DIR)/eco_$tag
  file delete -force $folder
  file mkdir $folder
  set channel [open $folder/nets.txt w]
  puts $channel [join $names \n]
  close $channel
  write_db $folder/input.odb
  write_sdc $folder/input.sdc
  set settings [dict merge [dict create ODB $folder/input.odb ECO_NETS $folder/nets.txt ECO_SDC $folder/input.sdc \
    RESULTS_DIR $folder REPORTS_DIR $folder] $options]
  set saved [dict create]
  dict for {name value} $settings {
    if {[info exists ::env($name)]} {
      dict set saved $name $::env($name)
    }
    set ::env($name) $value
  }
  set status [catch {
    exec [info nameofexecutable] -exit -no_init -no_splash [file join $::flow_dir eco_route.tcl] \
      >& $::env(LOG_DIR)/6_0_eco_$tag.log
  } message]
  dict for {name value} $settings {
    if {[dict exists $saved $name]} {
      set ::env($name) [dict get $saved $name]
    } else {
      unset ::env($name)
    }
  }
  if {$status} {
    return -code error "the held route failed, see 6_0_eco_$tag.log and $folder: $message"
  }
  file delete $folder/input.odb
  set channel [open $folder/6_0_neighbour_nets.txt]
  set neighbours [regexp -all -inline {\S+} [read $channel]]
  close $channel
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $folder/6_1_fill.odb
  set routed [[$routed_db getChip] getBlock]
  set copied {}
  foreach name [concat $names $neighbours] {
    set net [$block findNet $name]
    set source [$routed findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$source getWire] eq "NULL"} {
      continue
    }
    copy_wire [$source getWire] $net
    if {[shape_names [wire_shapes [$net getWire]]] ne [shape_names [wire_shapes [$source getWire]]]} {
      utl::error FLW 996 "$tag: the wire of $name changed in the copy"
    }
    copy_guides $source $net
    lappend copied $name
  }
  odb::dbDatabase_destroy $routed_db
  file delete $folder/6_1_fill.odb
  return $copied
}

# The router moves clock trunks that no change touched. On the first
# 150 MHz layout with carry-lookahead group sums it took clock_trunk_1493_out
# from 811 um of Metal3 to 657 um of Metal5 in 25 jogs, with six antenna
# diodes, and the transition at its loads rose from 119 to 193 ps at slow.
# It moved the same three trunks in every round, the third too, which
# rerouted 15 nets, so the move does not come from the round's nets taking
# the trunks' tracks. A round's nets are therefore routed with every other
# net held (held_route), and the detailed router of this session routes only
# where that route fails. A trunk that it moved is then routed again alone,
# with every other net held, and its new wire replaces the router's. On that
# layout this brought the transition to 159 ps, since the round's wires were
# laid with the trunk away.
proc reroute_trunks {block round before} {
  set moved {}
  dict for {name shapes} [trunk_wires $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
      lappend moved $name
    }
  }
  puts "eco round $round trunks moved by the router [llength $moved] $moved"
  if {![llength $moved]} {
    return
  }
  if {[catch {held_route $block trunks_$round $moved} message]} {
    utl::error FLW 995 "round $round: route of the moved trunks $moved: $message"
  }
}

# Nets whose pins differ from BEFORE, with their wires removed
proc remove_changed_wires {block before {also {}}} {
  set names {}
  dict for {name signature} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature || $name in $also} {
      set net [$block findNet $name]
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names $name
    }
  }
  return $names
}

# Signal and clock nets of more than one pin without a wire, other than
# KNOWN. The global router's incremental end routes some nets that no change
# touched again and removes their wires: on the first round of a 150 MHz
# layout it left ten such nets, and the held route, which holds every net
# that it is not given, stopped on the pins of two of them (DRT-0218).
proc unwired_nets {block known} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getName] ni $known} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A round's route (ECO_ROUND_ROUTE in flow/eco_route.tcl) holds only the
# trunks for certain: a held net in a violation with the round's nets is
# released, in up to three passes. On the first round of a 150 MHz layout
# the held wiring of 299 nets stood in the way of the round's 1,235 nets
# after the first pass (737 violations, falling by about 1% an iteration
# after the eighth), so a pass stops after 12 iterations. Antenna
# violations are mended here with diodes, and the nets that get them are
# routed held with jumpers too. On t26's first round diodes mended 57 of 58
# nets, but a sample register's input net stayed over the Metal3 limit of
# 200 (251.9) through five passes of one more diode each, with jumpers too,
# because the global route that places jumpers estimated it under the limit
# less the 10% margin. Each further pass widens that margin by 20 points.
set round_route_options {ECO_ROUND_ROUTE 1 ECO_ROUTE_ITERATIONS 12 ECO_PASSES 3 ECO_NEIGHBOUR_LIMIT 1000}
# the nets of a check_antennas report
proc antenna_nets {report} {
  set channel [open $report]
  set names [regexp -all -inline -line {^Net: (\S+)} [read $channel]]
  close $channel
  set nets [lsort -unique [lmap {-> name} $names {set name}]]
  if {![llength $nets]} {
    utl::error FLW 954 "no net in the antenna report $report"
  }
  return $nets
}

# Regular nets without a non-default rule whose wiring comes within HALO um
# of the wiring or the global route guides of the nets NAMES. A net that
# diodes do not mend is routed again with these neighbours, because with
# them held the router lays the same wire again: on t26's first round the
# global route of a sample register's input net, with jumper margins of 10
# to 90%, read no violation where the detailed route, off its guides around
# the held wiring, laid 251.9 times the gate area on Metal3 in each pass.
proc nets_near {block names halo} {
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set boxes {}
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      lappend shapes [list guide [$guide getLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape $shapes {
      set points [lrange $shape 2 end]
      if {[llength $points] == 2} {
        lappend points {*}$points
      }
      lassign $points ax0 ay0 ax1 ay1
      set box [list [expr {$ax0 - $margin}] [expr {$ay0 - $margin}] [expr {$ax1 + $margin}] [expr {$ay1 + $margin}]]
      lappend boxes $box
      set x0 [expr {min($x0, [lindex $box 0])}]
      set y0 [expr {min($y0, [lindex $box 1])}]
      set x1 [expr {max($x1, [lindex $box 2])}]
      set y1 [expr {max($y1, [lindex $box 3])}]
    }
  }
  set near {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"
        || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $names} {
      continue
    }
    set found 0
    foreach shape [wire_shapes $wire] {
      set points [lrange $shape 2 end]
      if {[llength $points] == 2} {
        lappend points {*}$points
      }
      lassign $points ax0 ay0 ax1 ay1
      if {$ax0 > $x1 || $ax1 < $x0 || $ay0 > $y1 || $ay1 < $y0} {
        continue
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$ax0 <= $bx1 && $ax1 >= $bx0 && $ay0 <= $by1 && $ay1 >= $by0} {
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    if {$found} {
      lappend near [$net getName]
    }
  }
  return $near
}

proc antenna_route_options {pass} {
  dict merge $::round_route_options [list ECO_JUMPERS 1 ECO_ANTENNA_MARGIN [expr {min(10 + 20 * $pass, 90)}]]
}

# Each round repairs on the extraction of the layout as it stands, reroutes
# what changed and extracts again, until setup and hold are met at both
# corners or the rounds run out.
set rounds $::env(ECO_ROUNDS)
for {set round 1} {1} {incr round} {
  extract_corners $round
  if {$round == 1} {
    # The constraints are read after the parasitics, because the port budgets
    # count from the mean clock arrival on the extracted tree.
    set ::clock_tree_built 1
    source $::env(EQRX_SDC)
    set_propagated_clock [all_clocks]
  }
  est::set_parasitics_src placement
  report_state "round $round extracted"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_electrical_$round.rpt
  set opens [open_nets]
  puts "eco round $round open nets [llength $opens] $opens"
  puts "eco round $round drivers over [format %.2f $slow_target] ns [llength [slow_drivers $slow_target]]"
  if {![llength $opens] && ([met $round] || $round > $rounds)} {
    break
  }
  if {$round > $rounds + 1} {
    utl::error FLW 990 "nets still open after the last round: $opens"
  }
  # The repair below neither removes nor inserts buffers, so rebuffer cells
  # left on failing paths stay unless they are bypassed here. ECO_CHAIN_SHORTEST
  # sets the shortest run taken (flow/buffer_chains.tcl).
  puts "eco round $round chained buffers bypassed before repair [bypass_buffer_chains {} 0 0 $::env(ECO_CHAIN_SHORTEST)]"

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins $block]
  set cells_before [llength [$block getInsts]]
  set trunks_before [trunk_wires $block]
  global_route -start_incremental
  if {$round == 1 && [info exists ::env(ECO_AREA_RECOVERY)] && $::env(ECO_AREA_RECOVERY)} {
    puts "eco round $round macro tie cells removed [share_macro_ties $block 8]"
    if {[info exists ::env(ECO_LEAF_TRANSITION)] && $::env(ECO_LEAF_TRANSITION) > 0} {
      puts "eco round $round clock leaves resized (steps, um2) [resize_clock_leaves $block $::env(ECO_LEAF_TRANSITION)]"
    }
    puts "eco round $round area recovery (downsized, taken back, um2) [recover_area $block $::env(SETUP_SLACK_MARGIN) $slow_target]"
    # Power recovery leaves the parasitics taken from the global routes,
    # which its resizing has made stale: repair_design then stopped on the
    # strip with RSZ-0074 at a fanout net whose loads it had resized.
    est::set_parasitics_src placement
    report_state "round $round area recovered"
  }
  puts "eco round $round input nets buffered [buffer_input_nets $block]"
  puts "eco round $round slow drivers buffered [buffer_slow_drivers eco_slew_$round $slow_target]"
  repair_design_helper

  # The fanout buffers that repair_design adds are size 1, and on release
  # 1.2 one of them (fanout9078, eight loads) ended the stage at 1.007 ns.
  puts "eco round $round slow drivers after repair_design buffered [buffer_slow_drivers eco_fanout_$round $slow_target]"

  # The resizer leaves memory data outputs over their 60 fF limit, so each
  # of those gets a buffer beside its pin.
  set report $::env(REPORTS_DIR)/eco_capacitance_$round.rpt
  report_check_types -max_capacitance -violators > $report
  set channel [open $report]
  set overloaded [regexp -all -inline -line {^\S+(?=\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\))} [read $channel]]
  close $channel
  foreach pin $overloaded {
    buffer_driver [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] eco_load_$round
  }

  # Setup repair keeps every buffer, because removing one merges the global
  # routes of its nets too. It also inserts none: on the closure build its
  # rebuffering strung eleven buf_1 along a tap-update path, and once routed
  # that path read -0.511 ns. Sizing, pin swaps, cloning and load splitting
  # remain.
  set ::env(SETUP_MOVE_SEQUENCE) sizeup,swap,clone,split
  repair_timing_helper -setup -skip_buffer_removal
  puts "eco round $round long wires buffered [buffer_long_wires $block 100 eco_wire_$round]"
  repair_timing_helper -setup -skip_buffer_removal
  puts "eco round $round chained buffers bypassed [bypass_buffer_chains {} 0]"

  # Hold is repaired on the extracted parasitics, so its margin is smaller
  # than the flow's, which also covers the placement estimates.
  puts "eco round $round nets changed before hold repair [read_unchanged_parasitics $round $pins_before]"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -match_cell_footprint -verbose
  puts "eco round $round nets changed after hold repair [read_unchanged_parasitics $round $pins_before]"
  puts "eco round $round hold cells inserted [insert_hold_cells $round]"
  report_state "round $round repaired"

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

  # reroute the nets whose pins changed or moved, and the open ones
  set changed [remove_changed_wires $block $pins_before $opens]
  puts "eco round $round cells added [expr {[llength [$block getInsts]] - $cells_before}], nets to route [llength $changed]"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set unwired [unwired_nets $block $changed]
  puts "eco round $round nets without a wire after the global route [llength $unwired] $unwired"
  lappend changed {*}$unwired

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
  set held [expr {![catch {held_route $block round_$round $changed $round_route_options} routed]}]
  if {$held} {
    puts "eco round $round held route: nets routed [llength $routed]"
  } else {
    puts "eco round $round held route failed, so this session's router routes the round: $routed"
    detailed_route {*}$route_args
  }

  # Antennas. Diodes go in first, and the nets that get them are routed held,
  # with jumpers. A net that the first pass left violated is routed again
  # in the second pass with its neighbours within 2 um, up to the neighbour
  # limit. Later passes add diodes with a growing ratio margin and route the
  # violating nets alone: on the derivative's first ECO build, releasing
  # neighbours in every pass broke the rule on more nets each time (1, 9,
  # 13 and 34 nets after passes 1 to 4, with 16,220 neighbours routed in the
  # last).
  set passes 0
  while {$passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    set report $::env(REPORTS_DIR)/eco_antennas_${round}_$passes.log
    if {![check_antennas -report_file $report]} {
      break
    }
    set violating [antenna_nets $report]
    set near [expr {$held && $passes == 1 ? [nets_near $block $violating 2.0] : {}}]
    if {[llength $near] > [dict get $round_route_options ECO_NEIGHBOUR_LIMIT]} {
      puts "eco round $round antenna pass $passes: [llength $near] neighbours, more than the limit, so only the violating nets are routed"
      set near {}
    }
    set before [net_pins $block]
    if {$passes > 1} {
      repair_antennas -ratio_margin [expr {min(20 * $passes, 80)}]
    } else {
      repair_antennas
    }
    if {$held} {
      set nets [remove_changed_wires $block $before $violating]
      lappend nets {*}[unwired_nets $block $nets]
      if {$passes} {
        foreach name $near {
          set wire [[$block findNet $name] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
        puts "eco round $round antenna pass $passes: neighbours of [join $violating] routed again [llength $near]"
        lappend nets {*}$near
      }
      if {[catch {held_route $block round_${round}_antennas_$passes $nets [antenna_route_options $passes]} routed]} {
        utl::error FLW 953 "round $round: route of the nets with antenna violations: $routed"
      }
      puts "eco round $round antenna pass $passes: nets with antenna violations [llength $violating], nets routed [llength $routed]"
    } else {
      detailed_route {*}$route_args
    }
    incr passes
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  reroute_trunks $block $round $trunks_before
}

# The last extraction is that of the final wiring, since fill cells add no
# nets, and it is kept for the hand-off.
foreach corner $::env(CORNERS) {
  file copy -force $::env(RESULTS_DIR)/6_0_eco_${round}_$corner.spef $::env(RESULTS_DIR)/6_final_$corner.spef
}

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
