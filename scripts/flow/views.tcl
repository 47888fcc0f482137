# VIEW is lef, netlist, or the corner (slow or fast) of a timing model,
# which also needs SPEF. Run from the project's root. With PORT_PATHS, a
# corner's run reports those outputs' paths instead of writing its model
# (below).
set view $::env(VIEW)
set odb $::env(ODB)
set out $::env(OUT)
set inputs [list $odb]
if {$view ni {lef netlist}} {
  set spef $::env(SPEF)
  set sdc constraints/views.sdc
  lappend inputs $spef $sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "error: missing $path"
    exit 1
  }
}

# abstract
if {$view eq "lef"} {
  read_db $odb
  set block [ord::get_db_block]

  # TopMetal2 holds nothing but the supply straps, which the abstract gives
  # as pins. Their wires and vias are dropped from this session's copy, so
  # that the layer is left free for chip wiring between the straps rather
  # than obstructed over the whole block.
  set top [[ord::get_db_tech] findLayer TopMetal2]
  set dropped 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer eq $top} {
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
    }
  }
  puts "views: $dropped TopMetal2 supply shapes left to the pins"
  write_abstract_lef -bloat_occupied_layers $out
  exit 0
}

# The netlist keeps the antenna diodes, because the extraction has their
# pins. The ECO stage's netlist leaves them out, and sta on it with the
# fast extraction of the release 1.3 layout read those nets' parasitics in
# part and a worst hold of 0.050 ns instead of sign-off's 0.062 ns.
# Fillers and taps have no pins to time.
if {$view eq "netlist"} {
  read_db $odb
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out
  exit 0
}

# corners, with the SRAM views that the database uses
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $view] library suffix

read_db $odb
read_liberty $cells/$library.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macros] {
  read_liberty $sram/${macro}_$suffix.lib
}

# The extraction names flat nets that contain a slash, so its own divider
# is in force while it is read.
set divider /
set channel [open $spef]
while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Port budgets count from the mean arrival on the extracted tree, so the
# constraints follow the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency into the model
set_clock_latency -source 0 [all_clocks]

# PORT_PATHS names outputs whose paths are reported from the layout itself,
# with the same constraints and parasitics, instead of writing the model,
# so that the model's clock-to-output figures can be compared with them.
if {[info exists ::env(PORT_PATHS)] && $::env(PORT_PATHS) ne ""} {
  report_checks -to [get_ports $::env(PORT_PATHS)] -path_delay max -fields {cap slew} -digits 3 -group_path_count 2
  exit 0
}
write_timing_model -library_name eqrx_$view -cell_name eqrx $out
