# CHECK_MODES pairs each mode with its SDC file, and CHECK_SPEF is optional.
set odb $::env(CHECK_ODB)
set modes $::env(CHECK_MODES)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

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
foreach path [list $odb $sdc {*}[expr {$spef eq "" ? {} : [list $spef]}]] {
  if {![file exists $path]} {
    puts "error: missing $path"
    exit 1
  }
}

# corners of the flow, with the SRAM views that the database uses
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners [dict create \
  slow [list $cells/sg13g2_stdcell_slow_1p08V_125C.lib slow_1p08V_125C] \
  fast [list $cells/sg13g2_stdcell_fast_1p32V_m40C.lib fast_1p32V_m55C]]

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

if {$spef ne ""} {
  read_spef -name final $spef
}
dict for {corner files} $libraries {
  if {$spef eq ""} {
    define_scene $corner -liberty $files
  } else {
    define_scene $corner -liberty $files -spef final
  }
}
if {$spef eq ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_slew mode $mode: no SPEF given, parasitics estimated from placement"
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
foreach pin $pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set pin_clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  foreach clock $pin_clocks {
    if {![dict exists $limits $clock]} {
      continue
    }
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

puts [format "  %-10s %-6s %7s %7s %10s  %s" clock corner limit values worst pin]
foreach key [lsort [dict keys $count]] {
  lassign $key clock corner
  lassign [dict get $worst $key] slew pin
  set limit [tcl::mathfunc::min {*}[dict values [dict get $limits $clock]]]
  puts [format "  %-10s %-6s %7.3f %7d %10.4f  %s" $clock $corner $limit [dict get $count $key] $slew $pin]
}
foreach clock [dict keys $limits] {
  if {![dict exists $count [list $clock slow]]} {
    puts "error: no pin of the clock network of $clock found"
    exit 1
  }
}
if {$violations} {
  puts "clock_slew mode $mode: $violations pin transitions over the limit"
  exit 1
}
puts "clock_slew mode $mode: PASS, $checked pin transitions within the limit"
exit 0
