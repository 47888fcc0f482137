# CHECK_MODES pairs each mode with its SDC file. CHECK_SPEF_SLOW and
# CHECK_SPEF_FAST name the extraction of each corner.
set odb $::env(CHECK_ODB)
set modes $::env(CHECK_MODES)

# One OpenROAD run per mode. With several modes loaded at once, the clocks
# reported at a pin are those of one mode only.
if {![info exists ::env(CHECK_MODE)]} {
  set failed 0
  foreach {mode sdc} $modes {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_SDC) $sdc
    set status [catch {exec timeout 1800 openroad -no_init -threads 4 -exit [info script] 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output "\n"] {^(clock_slew|  |error|Error|\[ERROR)}]
    puts [join $lines "\n"]
    if {$status || ![regexp "clock_slew mode $mode: (PASS|NO LIMIT)" $output]} {
      if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        puts "error: timed out after 1800 s"
      }
      puts "clock_slew mode $mode: FAIL"
      set failed 1
    }
  }
  puts "clock_slew: [expr {$failed ? {FAIL} : {PASS}}]"
  exit $failed
}

set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)

# corners of the flow, with the SRAM views that the database uses
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners [dict create \
  slow [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]

# extraction of each corner
set spefs {}
foreach corner [dict keys $corners] {
  set variable CHECK_SPEF_[string toupper $corner]
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "error: no SPEF for the $corner corner, $variable is not set"
    exit 1
  }
  dict set spefs $corner $::env($variable)
}
foreach path [list $odb $sdc {*}[dict values $spefs]] {
  if {![file exists $path]} {
    puts "error: missing $path"
    exit 1
  }
}

read_db $odb
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
dict for {corner views} $corners {
  set files [list [lindex $views 0]]
  foreach macro $macros {
    lappend files $sram/${macro}_[lindex $views 1].lib
  }
  foreach file $files {
    read_liberty $file
  }
  dict set libraries $corner $files
}

# Every clock-path transition limit is noted as the SDC sets it, and then set.
set limits {}
rename ::set_max_transition ::clock_slew_set_max_transition
proc ::set_max_transition {args} {
  set original $args
  sta::parse_key_args "set_max_transition" args keys {} flags {-clock_path -data_path -rise -fall} 0
  if {[info exists flags(-clock_path)] || ![info exists flags(-data_path)]} {
    sta::parse_clk_cell_port_args [lindex $args 1] clocks cells ports
    set edges [expr {[info exists flags(-rise)] ? {rise} : [info exists flags(-fall)] ? {fall} : {rise fall}}]
    foreach clock $clocks {
      foreach edge $edges {
        dict set ::limits [get_name $clock] $edge [lindex $args 0]
      }
    }
  }
  uplevel 1 [list ::clock_slew_set_max_transition {*}$original]
}
read_sdc $sdc
if {![llength [all_clocks]]} {
  puts "error: $sdc defines no clock"
  exit 1
}
set_propagated_clock [all_clocks]

if {![dict size $limits]} {
  puts "clock_slew mode $mode: $sdc sets no max transition on a clock path"
  puts "clock_slew mode $mode: NO LIMIT"
  exit 0
}

dict for {corner files} $libraries {
  define_scene $corner -liberty $files
}

# Each file is read under its own divider and the default is restored after,
# because sign-off's extraction divides with | and names flat nets that
# contain a slash.
dict for {corner spef} $spefs {
  set divider ""
  set channel [open $spef]
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  if {$divider eq ""} {
    puts "error: $spef has no *DIVIDER line"
    exit 1
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# slew at every pin of each limited clock's network, per corner
set pins [get_pins -hierarchical *]
foreach port [get_ports *] {
  lappend pins [sta::get_port_pin $port]
}
set checked 0
set violations 0
set worst {}
set count {}
set clock_pins {}
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  foreach clock $pin_clocks {
    if {![dict exists $limits $clock]} {
      continue
    }
    dict set clock_pins [get_full_name $pin] $clock
    foreach corner [dict keys $corners] {
      set scene [list [sta::find_scene $corner]]
      dict for {edge limit} [dict get $limits $clock] {
        foreach vertex [$pin vertices] {
          set slew [$vertex slew_scenes_string $edge $scene max 0 4]
          if {![string is double -strict $slew]} {
            puts "error: unreadable $edge slew '$slew' at [get_full_name $pin] in $corner"
            exit 1
          }
          incr checked
          set key [list $clock $corner]
          if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slew [get_full_name $pin]]
          }
          dict incr count $key
          if {$slew > $limit} {
            incr violations
            if {$violations <= 20} {
              puts "  over: [get_full_name $pin] $edge $slew ns > $limit ns, $clock, $corner"
            }
          }
        }
      }
    }
  }
}

# A clock net that a SPEF lacks is timed on its pin loads alone and its
# slew reads low, so every driver in a limited clock network must be
# annotated at every corner.
dict for {corner spef} $spefs {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set report [sta::redirect_string_end]
  set headers 0
  set bare {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
      incr headers
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
      if {[dict exists $clock_pins $driver]} {
        lappend bare $driver
      }
    } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
      puts "error: unparsed line of the $corner annotation report: $line"
      exit 1
    }
  }
  if {$headers != 2} {
    puts "error: no annotation report for the $corner corner"
    exit 1
  }
  if {[llength $bare]} {
    puts "error: $spef lacks parasitics of [llength $bare] clock drivers at $corner, [join [lrange $bare 0 4] {, }]"
    exit 1
  }
}

puts [format "  %-10s %-6s %7s %7s %10s  %s" clock corner limit values worst pin]
foreach key [lsort [dict keys $count]] {
  lassign $key clock corner
  lassign [dict get $worst $key] slew pin
  set limit [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]]
  puts [format "  %-10s %-6s %7.3f %7d %10.4f  %s" $clock $corner $limit [dict get $count $key] $slew $pin]
}
foreach clock [dict keys $limits] {
  foreach corner [dict keys $corners] {
    if {![dict exists $count [list $clock $corner]]} {
      puts "error: no pin of the clock network of $clock found at $corner"
      exit 1
    }
  }
}

# slowest clock pin of each corner
foreach corner [dict keys $corners] {
  set slowest {}
  dict for {key value} $worst {
    if {[lindex $key 1] eq $corner && ($slowest eq "" || [lindex $value 0] > [lindex $slowest 0])} {
      set slowest [list {*}$value [lindex $key 0]]
    }
  }
  lassign $slowest slew pin clock
  set limit [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]]
  puts [format "clock_slew mode %s %s: slowest clock pin %.1f ps (limit %.1f ps) at %s, %s" \
    $mode $corner [expr {1000 * $slew}] [expr {1000 * $limit}] $pin [dict get $spefs $corner]]
}
if {$violations} {
  puts "clock_slew mode $mode: $violations pin transitions over the limit"
  exit 1
}
puts "clock_slew mode $mode: PASS, $checked pin transitions within the limit"
exit 0
