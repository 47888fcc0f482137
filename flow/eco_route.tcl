ord::set_thread_count $::env(NUM_CORES)
puts "eco route threads [ord::thread_count]"

source [file join [file dirname [file normalize [info script]]] wires.tcl]

proc env_or {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc fail {message} {
  odb::write_db $::patched_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  write_db $::env(OBJECTS_DIR)/6_0_eco_route_scratch.odb
  error "eco route: $message"
}

# The second pass gets the first one's list of neighbours in ECO_NEIGHBOURS
# (see below).
# ECO_ROUND_ROUTE is 1 when the ECO stage routes a round's nets here
# (flow/eco.tcl). That stage may add diodes, and only its clock trunks, the
# nets with a non-default rule, must keep their wiring, so there the route
# inserts jumpers only if ECO_JUMPERS is 1, an antenna violation alone
# neither gets another pass
# nor fails the route, any other net in a violation may be released, and
# the route takes up to ECO_PASSES passes (3 unless set), each with the
# neighbours of all the passes before it, numbered by ECO_PASS.
set round_route [env_or ECO_ROUND_ROUTE 0]
set pass [env_or ECO_PASS [expr {[info exists ::env(ECO_NEIGHBOURS)] ? 2 : 1}]]
set passes [expr {$round_route ? [env_or ECO_PASSES 3] : 2}]
file delete -force $::env(RESULTS_DIR)/6_0_antenna_pins.txt
if {$pass == 1} {
  file delete -force $::env(RESULTS_DIR)/6_0_neighbour_nets.txt {*}[glob -nocomplain $::env(REPORTS_DIR)/eco_route_*]
}

# patched design
file delete -force $::env(RESULTS_DIR)/6_1_fill-failed.odb $::env(OBJECTS_DIR)/6_0_eco_route_scratch.odb
set patched_db [odb::dbDatabase_create]
odb::read_db $patched_db $::env(ODB)
set patched [[$patched_db getChip] getBlock]
set patched_tech [$patched_db getTech]
set cells [llength [$patched getInsts]]

# changed nets
set channel [open $::env(ECO_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
if {![llength $names]} {
  error "eco route: $::env(ECO_NETS) names no net"
}
set changed [dict create]
set leftover 0
foreach name $names {
  set net [$patched findNet $name]
  if {$net eq "NULL"} {
    error "eco route: changed net $name is not in $::env(ODB)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco route: changed net $name is a supply net"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr leftover
  }
  dict set changed $name $net
}
puts "eco route changed nets [dict size $changed], old wires still present and removed $leftover"

# neighbours of the second pass, routed again like the changed nets
set neighbours [dict create]
if {$pass > 1} {
  set channel [open $::env(ECO_NEIGHBOURS)]
  foreach name [regexp -all -inline {\S+} [read $channel]] {
    set net [$patched findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name] || [$net isSpecial]
        || [$net getSigType] ni [expr {$round_route ? {SIGNAL CLOCK} : {SIGNAL}}]
        || [$net getNonDefaultRule] ne "NULL"} {
      error "eco route: neighbour $name is not a held data net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set neighbours $name $net
  }
  close $channel
}
set routed_nets [dict merge $changed $neighbours]
puts "eco route pass $pass, neighbours [dict size $neighbours]"

# Scratch design from the DEF of the patched one. The router reroutes every
# regular net that it is given, and moves neighbours and clock trunks even
# when they are FIXED or dont_touch, so every other net is held as special
# wiring there. The scratch design is read from a DEF, because held nets in a
# database read from the .odb have crashed the router.
set scratch_def $::env(OBJECTS_DIR)/6_0_eco_route.def
odb::write_def $patched $scratch_def
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $scratch_def
set block [ord::get_db_block]

# Global route before the hold. The global router counts the wires of
# regular nets as blockage and routes only the nets without one, but it does
# not see the special wiring of signal nets. Run after the hold, it saw 2.4
# times the Metal2 capacity that is left and guided the changed nets through
# the held wiring, so the first detailed iteration ended on 859 violations,
# against 172 with the held wiring counted.
set start [clock milliseconds]
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt -verbose
puts [format "eco route global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Hold every other net. A held box is typed COREWIRE, because the router
# extends a special box of type NONE by half its width at both ends.
set start [clock milliseconds]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      odb::dbSBox_create $swire {*}[lrange $shape 1 end] COREWIRE
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco route held nets %d, shapes %d, %.1f s" $held $held_shapes \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# Antenna repair may only hop layers: a diode is a cell, and a metal-only
# change adds none. It runs after the hold, so that it sees the routed nets
# alone, and with a margin for the detailed route, which can lay a few
# percent more metal on a layer than the guides.
# The margin is ECO_ANTENNA_MARGIN percent (10 unless set). Jumpers go two
# layers up, so a long Metal4 wire gets none. On the base of release 1.2,
# margins of 10, 30 and 50 gave the same two jumpers.
# The ECO stage mends antenna violations with diodes in its own session, and
# asks for jumpers when it routes the nets of its diodes.
if {$round_route && ![env_or ECO_JUMPERS 0]} {
  puts "eco route antenna repair left to the caller"
} else {
  set margin [env_or ECO_ANTENNA_MARGIN 10]
  puts "eco route antenna margin $margin%"
  repair_antennas -jumper_only -ratio_margin $margin
}
if {[llength [$block getInsts]] != $cells} {
  fail "antenna repair added cells"
}

# Detailed routing stops after ECO_ROUTE_ITERATIONS iterations (10 unless
# set). On AFE_CFG.IQ_SWAP the violations that the routed nets could mend
# were gone after 8, and the later ones of 64 took up to two minutes each
# on held wiring that no iteration moves.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 10}]
set start [clock milliseconds]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_$pass.rpt -or_seed $::env(OR_SEED) \
  -droute_end_iter $iterations -verbose 1
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas_$pass.log]
puts [format "eco route pass %d detailed route %.1f s, violations %d, antenna violations %d" $pass \
  [expr {([clock milliseconds] - $start) / 1000.0}] $violations $antennas]

set routed 0
set unrouted {}
dict for {name net} $routed_nets {
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[[$block findNet $name] getWire] ne "NULL"} {
    incr routed
  } elseif {$terms > 1} {
    lappend unrouted $name
  }
}
puts "eco route nets routed $routed, unrouted [llength $unrouted]"

# held nets that share a violation with a routed net, each with its first one
proc held_in_violations {} {
  set found [dict create]
  set report $::env(REPORTS_DIR)/eco_route_drc_$::pass.rpt
  if {![file exists $report]} {
    return $found
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\)[^\n]* on Layer (\S+)}
  foreach {-> type sources x y layer} [regexp -all -inline $pattern $text] {
    set routed {}
    set held {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $::routed_nets $name]} {
        lappend routed $name
      } else {
        lappend held $name
      }
    }
    foreach name $held {
      if {[llength $routed] && ![dict exists $found $name]} {
        dict set found $name "[string trim $type] with [join $routed] on $layer at ($x, $y)"
      }
    }
  }
  return $found
}

# A held wire over the only track that reaches a spare's pin, or held wires
# crowding the way out of it, cannot be mended by the changed nets alone.
# After a first pass that ends on violations with held data nets, those
# nets, up to ECO_NEIGHBOUR_LIMIT of them (16 unless set), are listed in
# 6_0_neighbour_nets.txt and routed again with the changed nets in a second
# pass. A first pass that leaves an antenna violation also gets a second
# pass. A clock, supply or non-default-rule net in a violation stays held,
# and the route fails. The second pass runs in a session of its own,
# because the router keeps its copy of the design between runs and goes on
# taking a released net for a held one.
set found [held_in_violations]
set releasable [expr {$pass < $passes && (($antennas && !$round_route) || ($violations && [dict size $found]))
  && ![llength $unrouted]}]
set limit [expr {[info exists ::env(ECO_NEIGHBOUR_LIMIT)] ? $::env(ECO_NEIGHBOUR_LIMIT) : 16}]
if {[dict size $found] > $limit} {
  puts "eco route [dict size $found] held nets in violations, over the limit of $limit"
  set releasable 0
}
set released [dict create]
dict for {name reason} $found {
  set net [$block findNet $name]
  set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "non-default-rule" : [string tolower [$net getSigType]]}]
  if {$kind in [expr {$round_route ? {signal clock} : {signal}}]} {
    dict set released $name $reason
  } else {
    puts "eco route $kind net $name stays held: $reason"
    if {!$round_route} {
      set releasable 0
    }
  }
}
if {$releasable && (!$round_route || [dict size $released])} {
  set channel [open $::env(RESULTS_DIR)/6_0_neighbour_nets.txt w]
  foreach name [dict keys $neighbours] {
    puts $channel $name
  }
  dict for {name reason} $released {
    puts "eco route neighbour $name: $reason"
    puts $channel $name
  }
  close $channel
  set ::env(ECO_NEIGHBOURS) $::env(RESULTS_DIR)/6_0_neighbour_nets.txt
  set ::env(ECO_PASS) [expr {$pass + 1}]
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr
  exit
}

# splice the new wires and guides into the patched design
dict for {name net} $routed_nets {
  set source [[$block findNet $name] getWire]
  if {$source eq "NULL"} {
    continue
  }
  copy_wire $source $net
  if {[shape_names [wire_shapes $source]] ne [shape_names [wire_shapes [$net getWire]]]} {
    fail "the wire of $name changed in the splice"
  }
  copy_guides [$block findNet $name] $net
}

# Pins that break the antenna rule after the last pass, one "instance pin" a
# line in 6_0_antenna_pins.txt, so that the mapping can take other spares
# (flow/eco_map_route.sh). The file is written only when antenna violations
# are all that is left.
proc antenna_pins {} {
  set report $::env(REPORTS_DIR)/eco_route_antennas_$::pass.log
  set channel [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s} $line -> inst name]} {
      set pin [list $inst $name]
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco route: a violation in $report before any pin"
      }
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}
if {$antennas && !$violations && ![llength $unrouted]} {
  set pins [antenna_pins]
  if {![llength $pins]} {
    error "eco route: $antennas antenna violations but no violated pin in the report"
  }
  set channel [open $::env(RESULTS_DIR)/6_0_antenna_pins.txt w]
  foreach pin $pins {
    puts "eco route antenna violation at [join $pin /]"
    puts $channel $pin
  }
  close $channel
}

if {$violations || ($antennas && !$round_route) || [llength $unrouted]} {
  fail "pass $pass: $violations routing violations, $antennas antenna violations, unrouted: $unrouted,\
    held nets in violations: [lsort [dict keys $found]]"
}
if {[llength [$patched getInsts]] != $cells} {
  fail "the cell count changed"
}

if {$pass == 1} {
  close [open $::env(RESULTS_DIR)/6_0_neighbour_nets.txt w]
}
odb::write_db $patched_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
