# Modes and corners of the standalone hand-off constraints, read by
# scripts/flow/handoff_sdc.tcl and scripts/checks/handoff_sdc.tcl.

# mode name and project constraints: functional mode of each grade, shift
proc handoff_modes {grades} {
  set functional {133 constraints/func/eqrx.sdc 150 constraints/func/eqrx_150.sdc}
  if {![llength $grades]} {
    error "no grade given"
  }
  set modes {}
  foreach grade $grades {
    if {![dict exists $functional $grade]} {
      error "no functional constraints for grade $grade (known: [dict keys $functional])"
    }
    lappend modes func_$grade [dict get $functional $grade]
  }
  lappend modes shift constraints/shift/eqrx.sdc
  return $modes
}

# The SRAMs' fast view is at -55 C, the cells' at -40 C.
set handoff_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_maxrc}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_minrc}
}
set handoff_macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Liberty files of a corner, the cells' first
proc handoff_libraries {corner} {
  global handoff_corners handoff_macros
  lassign [dict get $handoff_corners $corner] cells suffix
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib]
  foreach macro $handoff_macros {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$suffix.lib
  }
  return $files
}

proc handoff_sdc_name {layout mode corner} {
  return ${layout}_${mode}_$corner.sdc
}
