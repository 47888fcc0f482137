# Fails on a constraint that matches nothing and, with UNCONSTRAINED set, on
# an unconstrained endpoint or port (with SDC set), or on an illegal macro
# placement or an unconnected supply (without). Called by ci_flow.sh from the
# project's root, with ODB, LIBS and OUT in the environment. The flow's own
# constraints must time everything; the modes' files are held to that across
# modes by the early sign-off run.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
set failures 0

if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $messages]
  foreach line $unmatched {
    puts "FAIL  $sdc: $line"
  }
  if {[llength $unmatched]} {
    incr failures
  }

  if {![info exists ::env(UNCONSTRAINED)]} {
    puts "pass  $sdc: every name matches"
    exit [expr {$failures > 0}]
  }

  # An asynchronous input, and a synchronizer that samples one, are timed by
  # a set_max_delay alone, which check_setup does not count.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -generated_clocks
  set report [sta::redirect_string_end]
  set loose {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set port [get_ports -quiet $pattern]
    if {$port ne "" && [llength [find_timing_paths -from $port -path_delay max]]} {
      continue
    }
    set pin [get_pins -quiet $pattern]
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
      continue
    }
    lappend loose $name
  }
  if {[llength $loose]} {
    puts "FAIL  $sdc leaves [llength $loose] endpoints or ports unconstrained: [lrange $loose 0 9]"
    incr failures
  } else {
    puts "pass  $sdc: every endpoint, input and output constrained"
  }
  exit [expr {$failures > 0}]
}

# macros: placed, fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend problems "off the ${grid}-unit grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]
        && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    puts "FAIL  macro [$inst getName]: [join $problems {, }]"
    incr failures
  }
}
puts "pass  [llength $macros] macros checked"

# supplies: every cell's supply pins on VDD and VSS, and both grids whole
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
      if {$loose <= 5} {
        puts "FAIL  [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
if {$loose} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(OUT)/$net.grid.rpt} message]} {
    puts "FAIL  supply $net: $message"
    incr failures
  } else {
    puts "pass  supply $net reaches every cell and pin"
  }
}

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "flow checks passed"
