# Standalone constraints of one layout for the hand-off, one file per mode
# and corner, written into OUT. Run from the project's root with LAYOUT,
# GRADES, ODB, SPEF_SLOW, SPEF_FAST and OUT in the environment.
source scripts/flow/handoff_modes.tcl

proc fail {message} {
  puts "error: $message"
  exit 1
}

# One session per mode and corner. With both corners loaded, the fast
# corner's reference pins read the slow arrivals.
if {![info exists ::env(HANDOFF_MODE)]} {
  foreach name {LAYOUT GRADES ODB SPEF_SLOW SPEF_FAST OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  foreach path [list $::env(ODB) $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
    if {![file exists $path]} {
      fail "missing $path"
    }
  }
  set layout $::env(LAYOUT)
  set out $::env(OUT)
  file mkdir $out
  set written {}
  foreach {mode sdc} [handoff_modes $::env(GRADES)] {
    foreach corner [dict keys $handoff_corners] {
      set file $out/[handoff_sdc_name $layout $mode $corner]
      file delete $file
      set ::env(HANDOFF_MODE) $mode
      set ::env(HANDOFF_SDC) $sdc
      set ::env(HANDOFF_CORNER) $corner
      set ::env(HANDOFF_SPEF) $::env(SPEF_[string toupper $corner])
      set ::env(HANDOFF_FILE) $file
      set status [catch {exec timeout 1800 openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
      set lines [lsearch -all -inline -regexp [split $output "\n"] {^(handoff_sdc|error|Error|\[ERROR|\[WARNING)}]
      puts [join $lines "\n"]
      if {$status || ![file exists $file]} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
          puts "error: timed out after 1800 s"
        }
        fail "$file not written"
      }
      lappend written $file
    }
  }
  puts "handoff_sdc: [llength $written] files in $out"
  exit 0
}

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set spef $::env(HANDOFF_SPEF)
set file $::env(HANDOFF_FILE)
set layout $::env(LAYOUT)
set libraries [handoff_libraries $corner]
foreach path [list $sdc {*}$libraries] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

read_db $::env(ODB)
foreach library $libraries {
  read_liberty $library
}

# sign-off's extraction divides names with |, the flow's with /
set divider /
set channel [open $spef]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# the project's constraints as the flow reads them after the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slacks [string trim [sta::redirect_string_end]]

set raw [file rootname $file].raw
write_sdc -no_timestamp -digits 6 $raw

# Latency in ns of CLOCK at a reference pin, as OpenSTA takes it for a
# delay set against that pin: the clock paths that reach the pin with the
# delay's clock edge, late for a -max delay and early for a -min one.
# Where several paths reach it, PICK (min or max) takes the one that
# constrains the port most.
proc reference_latency {pin clock edge side pick} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set edges {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    lappend edges $source
    lappend times [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
  }
  $paths finish
  if {![llength $times]} {
    fail "no propagated arrival of $clock at [get_full_name $pin]"
  }
  if {[llength [lsort -unique $edges]] != 1 || [lindex $edges 0] ne $edge} {
    fail "$clock reaches [get_full_name $pin] inverted ([lsort -unique $edges])"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$pick {*}$times]]
}

# A delay set against a reference pin is written against the clock alone,
# moved by the pin's latency: later for an input, earlier for an output.
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\]( -clock_fall)?( -rise| -fall)?( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$}
set channel [open $raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set body {}
set moved 0
foreach line $lines {
  if {[regexp {^#+$} $line] || [string match "# Created by write_sdc*" $line]} {
    continue
  }
  if {[string match "#*" $line]} {
    lappend body [string tolower $line]
    continue
  }
  if {[string first "-reference_pin" $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp $pattern $line -> command delay clock fall transition side name port]} {
    fail "unparsed reference pin delay: $line"
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "reference pin $name matches [llength $pins] pins"
  }
  set pin [lindex $pins 0]
  set edge [expr {$fall eq "" ? "rise" : "fall"}]
  set sides [expr {$side eq "" ? {-min -max} : [list [string trim $side]]}]
  foreach side $sides {
    set input [expr {$command eq "set_input_delay"}]
    set bound [string range $side 1 end]
    set pick [expr {$input == ($bound eq "max") ? "max" : "min"}]
    set latency [reference_latency $pin $clock $edge $bound $pick]
    set value [expr {$input ? $delay + $latency : $delay - $latency}]
    lappend body [format "%s %.6f -clock \[get_clocks {%s}\]%s%s %s -add_delay %s" \
      $command $value $clock $fall $transition $side $port]
    incr moved
  }
}
file delete $raw

if {[regexp {^func_(\S+)$} $mode -> grade]} {
  set title "functional mode of the $grade MHz grade"
} else {
  set title "$mode mode, shared by the grades"
}
set header [list \
  "# Standalone constraints of the layout $layout, $title, $corner corner." \
  "# Generated by scripts/flow/handoff_sdc.tcl from $sdc on [file tail $::env(ODB)] and [file tail $spef]," \
  "# with the clocks propagated. Port delays count from the clock edge at the clock port" \
  "# and hold the block's own latency to the register nearest the mean clock arrival." \
  "# layout $layout, mode $mode, corner $corner"]
set channel [open $file w]
puts $channel [join [concat $header $body] "\n"]
close $channel

# The file must stand alone.
set channel [open $file]
set text [read $channel]
close $channel
foreach pattern {-reference_pin at_mean_arrival mean_clock_arrival {^\s*source\s} /opt/ ::env} {
  if {[regexp -line -- $pattern $text]} {
    file delete $file
    fail "$file still holds '$pattern'"
  }
}
puts "handoff_sdc $mode $corner: $moved port delays moved off their reference pins, $file"
foreach line [split $slacks "\n"] {
  puts "handoff_sdc $mode $corner: $line"
}
