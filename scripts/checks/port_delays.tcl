# Port delays as the timer applies them, for scripts/checks/handoff_sdc.tcl.
# Runs in openroad (ODB) or sta (NETLIST, linked as TOP) with LIBS, SPEF,
# SDC and OUT in the environment. With TREE set, the constraints are read
# as the flow reads them after the clock tree and the clocks are
# propagated. OUT gets one tab-separated line per declared delay, per
# figure and per worst slack. Any message while the SDC is read fails.
proc fail {message} {
  puts "error: $message"
  exit 1
}

foreach name {LIBS SPEF SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design [expr {[info exists ::env(ODB)] ? $::env(ODB) : [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]}]
if {$design eq ""} {
  fail "neither ODB nor NETLIST is set"
}
foreach path [list $design $::env(SPEF) $::env(SDC) {*}$::env(LIBS)] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

foreach library $::env(LIBS) {
  read_liberty $library
}
if {[info exists ::env(ODB)]} {
  read_db $::env(ODB)
} else {
  read_verilog $::env(NETLIST)
  link_design [expr {[info exists ::env(TOP)] ? $::env(TOP) : "eqrx"}]
}

# sign-off's extraction divides names with |, the flow's with /
set divider /
set channel [open $::env(SPEF)]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

# Exceptions are held back while the delays are measured, because a false
# path from a port leaves it no arrival and one to a port no path end.
set held {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups} {
  rename ::$command ::held_$command
  proc ::$command {args} [format {lappend ::held [linsert $args 0 %s]} ::held_$command]
}

# declared delays, by kind, port, clock and bound
set declared {}
foreach {command kind} {set_input_delay input set_output_delay output} {
  rename ::$command ::declared_$command
  proc ::$command {args} [format {
    set original $args
    sta::parse_key_args %1$s args keys {-clock -reference_pin} \
      flags {-rise -fall -min -max -clock_fall -add_delay -level_sensitive -network_latency_included -source_latency_included} 0
    set clock [expr {[info exists keys(-clock)] ? [get_name [sta::get_clock_error -clock $keys(-clock)]] : "none"}]
    set bounds [expr {[info exists flags(-min)] ? "min" : [info exists flags(-max)] ? "max" : "min max"}]
    foreach object [lindex $args end] {
      foreach bound $bounds {
        dict set ::declared [list %2$s [get_full_name $object] $clock $bound] 1
      }
    }
    uplevel 1 [list ::declared_%1$s {*}$original]
  } $command $kind]
}

if {[info exists ::env(TREE)]} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set status [catch {read_sdc $::env(SDC)} result]
set messages [string trim [sta::redirect_string_end]]
if {$status} {
  fail "$::env(SDC) unreadable: $result"
}
if {$messages ne ""} {
  foreach line [split $messages "\n"] {
    puts "error: $::env(SDC): $line"
  }
  fail "$::env(SDC) read with messages"
}
if {[info exists ::env(TREE)]} {
  set_propagated_clock [all_clocks]
}
if {![dict size $declared]} {
  fail "$::env(SDC) sets no port delay"
}

proc ns {seconds} {
  return [format %.6f [sta::time_sta_ui $seconds]]
}

# keep the bound's own extreme where several paths give one figure
proc keep {key value bound} {
  global figures
  if {[dict exists $figures $key]} {
    lassign [dict get $figures $key] old count
    set value [expr {$bound eq "max" ? max($old, $value) : min($old, $value)}]
    dict set figures $key [list $value [incr count]]
  } else {
    dict set figures $key [list $value 1]
  }
}

sta::redirect_string_begin
report_worst_slack -max
sta::redirect_string_end
set figures {}

# Inputs: the arrival that each delay seeds at the port, from its clock's edge.
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  set name [get_full_name $port]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach bound {min max} {
        set paths [$vertex path_iterator $transition $bound]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) (.*)$} [$path tag] -> clock mark rest]} {
            continue
          }
          if {[string match "(clock*" $rest]} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set value [ns [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
          keep [list input $name $clock $edge $bound $transition] $value $bound
        }
        $paths finish
      }
    }
  }
}

# Outputs: the delay that each path end counts against, with the latency
# of a reference pin taken off (its target clock delay).
foreach bound {max min} {
  foreach {option transition} {-rise_to rise -fall_to fall} {
    foreach end [find_timing_paths $option [all_outputs] -path_delay $bound -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} {
        continue
      }
      set margin [$end margin]
      set delay [expr {$bound eq "max" ? $margin : -$margin}]
      set value [ns [expr {$delay - [$end target_clk_delay]}]]
      set clock [get_name [$end target_clk]]
      set edge [expr {[[$end target_clk_edge] transition] in {rise ^} ? "rise" : "fall"}]
      keep [list output [get_full_name [$end pin]] $clock $edge $bound $transition] $value $bound
    }
  }
}

# every declared delay gives a figure
dict for {key _} $declared {
  lassign $key kind name clock bound
  set found 0
  dict for {figure _} $figures {
    lassign $figure figure_kind figure_name figure_clock _ figure_bound
    if {$figure_kind eq $kind && $figure_name eq $name && $figure_clock eq $clock && $figure_bound eq $bound} {
      set found 1
      break
    }
  }
  if {!$found} {
    fail "no $bound figure for the $kind delay of $name against $clock"
  }
}

# worst slacks with every exception in place
foreach command $held {
  {*}$command
}
set slacks {}
foreach bound {max min} {
  sta::redirect_string_begin
  report_worst_slack -$bound -digits 6
  set report [sta::redirect_string_end]
  if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $report -> slack]} {
    fail "unparsed worst slack: $report"
  }
  lappend slacks $bound $slack
}

set channel [open $::env(OUT) w]
dict for {key _} $declared {
  puts $channel [join [concat declared $key] "\t"]
}
dict for {key value} $figures {
  puts $channel [join [concat figure $key $value] "\t"]
}
foreach {bound slack} $slacks {
  puts $channel "slack\t$bound\t$slack"
}
puts $channel "exceptions\t[llength $held]"
close $channel
puts "port_delays: [dict size $declared] declared delays, [dict size $figures] figures, [llength $held] exceptions, $::env(OUT)"
