# A placed block with eqrx's ports and a built tree on each of its three
# clocks, for the read-back of the standalone hand-off constraints. Every
# data input and output has a register of its own clock, and each domain's
# registers form scan chains from its scan inputs to its scan outputs.
set out build/checks/handoff_example
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# domain: clock, reset, inputs, outputs, scan inputs, scan outputs
set domains {
  core {clk_core rst_core_n {mac_ready} {mac_data[0:7] mac_valid mac_last mac_error}
        {scan_core_in[0:7]} {scan_core_out[0:7]}}
  afe {clk_afe rst_afe_n {afe_valid afe_i[0:7] afe_q[0:7]} {} {scan_afe_in} {scan_afe_out}}
  reg {clk_reg rst_reg_n {reg_req reg_we reg_addr[0:7] reg_wdata[0:15]} {reg_ack reg_rdata[0:15] reg_irq}
       {scan_reg_in} {scan_reg_out}}
}

proc bits {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base low high]} {
      for {set k $low} {$k <= $high} {incr k} {
        lappend bits "$base\[$k\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

proc declaration {direction names} {
  set lines {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> base low high]} {
      lappend lines "  $direction \[$high:$low\] $base;"
    } else {
      lappend lines "  $direction $name;"
    }
  }
  return $lines
}

# netlist
set ports {test_mode scan_en}
set body {}
set cell 0
dict for {domain fields} $domains {
  lassign $fields clock reset inputs outputs scan_inputs scan_outputs
  lappend ports $clock $reset
  foreach name [concat $inputs $outputs $scan_inputs $scan_outputs] {
    lappend ports [regsub {\[.*} $name ""]
  }
  set inputs [bits $inputs]
  set outputs [bits $outputs]
  set chains [llength [bits $scan_inputs]]
  lappend body "  sg13g2_or2_1 ${domain}_reset (.A($reset), .B(test_mode), .X(${domain}_reset_n));"

  # input registers first, then output registers, spread over the chains
  set previous [bits $scan_inputs]
  set captured {}
  set count 0
  foreach name [concat $inputs $outputs] {
    set chain [expr {$count % $chains}]
    if {$count < [llength $inputs]} {
      set data $name
    } else {
      set data [lindex $captured [expr {$count % [llength $captured]}]]
    }
    set q ${domain}_q$count
    lappend body "  sg13g2_mux2_1 ${domain}_mux$count (.A0($data), .A1([lindex $previous $chain]), .S(scan_en), .X(${domain}_d$count));"
    lappend body "  sg13g2_dfrbpq_1 ${domain}_reg$count (.CLK($clock), .D(${domain}_d$count), .RESET_B(${domain}_reset_n), .Q($q));"
    if {$count < [llength $inputs]} {
      lappend captured $q
    } else {
      lappend body "  assign $name = $q;"
    }
    lset previous $chain $q
    incr count
  }
  foreach name [bits $scan_outputs] chain_end $previous {
    lappend body "  assign $name = $chain_end;"
  }
}

set verilog [open $out/eqrx_example.v w]
puts $verilog "module eqrx ([join [lsort -unique $ports] {, }]);"
set input_names {test_mode scan_en}
set output_names {}
dict for {domain fields} $domains {
  lassign $fields clock reset inputs outputs scan_inputs scan_outputs
  lappend input_names $clock $reset {*}$inputs {*}$scan_inputs
  lappend output_names {*}$outputs {*}$scan_outputs
}
puts $verilog [join [concat [declaration input $input_names] [declaration output $output_names]] "\n"]
set wires {}
foreach line $body {
  foreach name [regexp -all -inline {\m(?:core|afe|reg)_(?:q|d|reset_n)\d*\M} $line] {
    dict set wires $name 1
  }
}
foreach name [dict keys $wires] {
  puts $verilog "  wire $name;"
}
puts $verilog [join $body "\n"]
puts $verilog "endmodule"
close $verilog

# place and build the trees
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/eqrx_example.v
link_design eqrx
foreach {clock period} {clk_core 7.5 clk_afe 15 clk_reg 20} {
  create_clock -name $clock -period $period [get_ports $clock]
}

initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.3
detailed_placement

source $platform/setRC.tcl
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} -sink_clustering_enable -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement -spef_file $out/eqrx_example.spef
write_verilog $out/eqrx.v
write_db $out/eqrx_example.odb
