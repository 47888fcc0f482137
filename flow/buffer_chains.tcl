proc failing_setup_paths {{slack 0}} {
  find_timing_paths -path_delay max -slack_max $slack -group_path_count 1000 -endpoint_path_count 1
}

# Setup repair also strings single buffers (rebuffer*) along side paths and
# then fails on them. Runs of three or more on failing paths are bypassed by
# hand, since remove_buffers would merge their nets' stale global routes
# (GRT-0703). With a span (um), only runs whose cells stand within that half
# perimeter are bypassed, since a run spread along a wire repeats it. The
# ECO stage, which times on an extraction, passes estimate 0: there the
# per-net estimate crashed OpenROAD (computeAverageCutResistance), and the
# merged nets are routed and extracted again in the same round anyway.
# Shorter runs than three are bypassed only where a caller asks (shortest).
proc chain_span {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc bypass_buffer_chains {{span {}} {estimate 1} {slack 0} {shortest 3}} {
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  foreach end [failing_setup_paths $slack] {
    set chain {}
    foreach pin [concat [[$end path] pins] {{}}] {
      if {$pin ne "" && [sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [expr {$pin eq "" ? "NULL" : [sta::sta_to_db_inst [get_cells -of_objects $pin]]}]
      if {$inst ne "NULL" && [string match rebuffer* [lindex [split [$inst getName] /] end]]} {
        lappend chain $inst
        continue
      }
      if {[llength $chain] >= $shortest && ($span eq "" || [chain_span $chain] <= $span * $microns)} {
        lappend buffers {*}$chain
      }
      set chain {}
    }
  }
  set buffers [lsort -unique $buffers]
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    if {$estimate} {
      est::estimate_parasitic_net [get_nets [$input getName]]
    }
  }
  return [llength $buffers]
}
