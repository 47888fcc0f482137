# The standalone constraints of a hand-off folder, read back against the
# project's. CHECK_HANDOFF is the folder (eqrx.v, eqrx_slow_maxrc.spef,
# eqrx_fast_minrc.spef and sdc/), CHECK_LAYOUT and CHECK_GRADES name the
# files that it must hold, and CHECK_ODB, CHECK_SPEF_SLOW and
# CHECK_SPEF_FAST are the layout that the project's constraints are read on.
# Run from the project's root.
source scripts/flow/handoff_modes.tcl

# in ns, for port delays and worst slacks alike
set tolerance 0.0001

proc fail {message} {
  puts "error: $message"
  puts "handoff_sdc: FAIL"
  exit 1
}

foreach name {CHECK_HANDOFF CHECK_LAYOUT CHECK_GRADES CHECK_ODB CHECK_SPEF_SLOW CHECK_SPEF_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set root [pwd]
set handoff [file normalize $::env(CHECK_HANDOFF)]
set layout $::env(CHECK_LAYOUT)
set measure [file normalize scripts/checks/port_delays.tcl]
set work [file normalize build/checks/handoff_sdc/$layout]
file delete -force $work
file mkdir $work
if {[catch {handoff_modes $::env(CHECK_GRADES)} modes]} {
  fail $modes
}
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SPEF_SLOW) $::env(CHECK_SPEF_FAST) $handoff/eqrx.v] {
  if {![file exists $path]} {
    fail "missing $path"
  }
}

# every file of the folder is one that the layout's grades ask for
set expected {}
foreach {mode sdc} $modes {
  foreach corner [dict keys $handoff_corners] {
    lappend expected [handoff_sdc_name $layout $mode $corner]
  }
}
foreach file [glob -nocomplain -tails -directory $handoff/sdc *] {
  if {$file ni $expected} {
    fail "$handoff/sdc/$file is not one of the layout's files ([join $expected {, }])"
  }
}

# measure SIDE TABLE COMMAND...: one session, in the current folder
proc measure {side table args} {
  set status [catch {exec timeout 1800 {*}$args 2>@1} output]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^(port_delays|error|Error|\[ERROR)}]
  foreach line $lines {
    puts "  $side: $line"
  }
  if {$status || ![file exists $table]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
      puts "  $side: error: timed out after 1800 s"
    }
    return 0
  }
  return 1
}

proc load {table} {
  set lines {}
  set channel [open $table]
  while {[gets $channel line] >= 0} {
    lappend lines [split $line "\t"]
  }
  close $channel
  return $lines
}

set failed 0
set summary {}
foreach {mode sdc} $modes {
  foreach corner [dict keys $handoff_corners] {
    set file [handoff_sdc_name $layout $mode $corner]
    set name "$mode $corner"
    if {![file exists $handoff/sdc/$file]} {
      puts "handoff_sdc $name: missing $handoff/sdc/$file"
      puts "handoff_sdc $name: FAIL"
      set failed 1
      continue
    }
    set libraries [handoff_libraries $corner]
    set spef_tail eqrx_[lindex [dict get $handoff_corners $corner] 2].spef

    # the project's constraints on the layout, as sign-off reads them
    set project $work/project_${mode}_$corner.tsv
    set ran_project [measure project $project env ODB=$::env(CHECK_ODB) \
      SPEF=$::env(CHECK_SPEF_[string toupper $corner]) SDC=$sdc LIBS=$libraries TREE=1 OUT=$project \
      openroad -no_init -no_splash -threads 4 -exit $measure]

    # the written file in the hand-off folder alone, with the kit's Liberty
    set standalone $work/handoff_${mode}_$corner.tsv
    cd $handoff
    set ran_standalone [measure handoff $standalone env NETLIST=eqrx.v SPEF=$spef_tail \
      SDC=sdc/$file LIBS=$libraries TOP=eqrx OUT=$standalone sta -no_init -exit $measure]
    cd $root
    if {!$ran_project || !$ran_standalone} {
      puts "handoff_sdc $name: FAIL, [expr {$ran_project ? {the hand-off side} : {the project side}}] did not run"
      set failed 1
      continue
    }

    set sides {project {declared {} figure {}} handoff {declared {} figure {}}}
    foreach {side table} [list project $project handoff $standalone] {
      foreach row [load $table] {
        set kind [lindex $row 0]
        switch -- $kind {
          declared {
            dict set sides $side declared [lrange $row 1 end] 1
          }
          figure {
            dict set sides $side figure [lrange $row 1 6] [lindex $row 7]
          }
          slack {
            dict set sides $side figure [list slack {} {} {} [lindex $row 1] {}] [lindex $row 2]
          }
          exceptions {
          }
          default {
            puts "handoff_sdc $name: unparsed line of $table: [join $row { }]"
            set failed 1
          }
        }
      }
    }

    # the same delays declared on both sides
    set problems 0
    foreach {side other} {project handoff handoff project} {
      foreach key [dict keys [dict get $sides $side declared]] {
        if {![dict exists $sides $other declared $key]} {
          if {[incr problems] <= 20} {
            puts "  [lindex $key 0] delay of [lindex $key 1] against [lindex $key 2], [lindex $key 3], only on the $side side"
          }
        }
      }
    }

    # every figure within the tolerance
    set largest 0.0
    set where ""
    set ports {}
    set keys [lsort -unique [concat [dict keys [dict get $sides project figure]] [dict keys [dict get $sides handoff figure]]]]
    foreach key $keys {
      lassign $key kind port clock edge bound transition
      set label [join [lsearch -all -inline -not -exact $key {}] " "]
      if {![dict exists $sides project figure $key] || ![dict exists $sides handoff figure $key]} {
        set side [expr {[dict exists $sides project figure $key] ? "project" : "handoff"}]
        if {[incr problems] <= 20} {
          puts "  $label only on the $side side"
        }
        continue
      }
      set expected_value [dict get $sides project figure $key]
      set value [dict get $sides handoff figure $key]
      set difference [expr {abs($value - $expected_value)}]
      if {$kind ne "slack"} {
        dict set ports $kind/$port 1
      }
      if {$difference > $largest} {
        set largest $difference
        set where $label
      }
      if {$difference > $tolerance} {
        if {[incr problems] <= 20} {
          puts [format "  %s: %.6f ns in the hand-off, %.6f ns from the project's constraints" $label $value $expected_value]
        }
      }
    }
    set slacks {}
    foreach {bound check} {max setup min hold} {
      set key [list slack {} {} {} $bound {}]
      if {[dict exists $sides handoff figure $key]} {
        lappend slacks [format "%s %.4f" $check [dict get $sides handoff figure $key]]
      }
    }
    set slacks "[join $slacks {, }] ns"
    set result [format "%d ports, %d figures, largest difference %.6f ns%s, worst %s" [dict size $ports] \
      [expr {[llength $keys] - 2}] $largest [expr {$where eq "" ? "" : " ($where)"}] $slacks]
    if {$problems} {
      puts "handoff_sdc $name: FAIL, $problems figures apart by more than $tolerance ns or on one side only, $result"
      set failed 1
    } else {
      puts "handoff_sdc $name: PASS, $result"
    }
  }
}
puts "handoff_sdc: [expr {$failed ? {FAIL} : {PASS}}] ($layout, tolerance $tolerance ns, $handoff/sdc)"
exit $failed
