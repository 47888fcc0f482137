# A placed block with trees named and ruled as flow/clock_tree.tcl builds
# them, for the clock balancing and its wire corrections: clk_core through a
# trunk buffer, a branch driver, a clock gate and three leaves, clk_afe and
# clk_reg through one leaf each, and the five regions of the floorplan as
# stripes of the core.
set out build/checks/clock_wire_example
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# netlist
set registers {clk_core 20 clk_afe 4 clk_reg 4}
set verilog [open $out/clock_wire_example.v w]
puts $verilog "module clock_wire_example (clk_core, clk_afe, clk_reg, rst_n, en, te, d, q_core, q_afe, q_reg);"
puts $verilog "  input clk_core, clk_afe, clk_reg, rst_n, en, te, d;"
puts $verilog "  output q_core, q_afe, q_reg;"
puts $verilog "  wire gclk;"
foreach {clock count} $registers {
  puts $verilog "  wire \[$count:0\] ${clock}_chain;"
  puts $verilog "  assign ${clock}_chain\[0\] = d;"
}
puts $verilog "  assign q_core = clk_core_chain\[20\];"
puts $verilog "  assign q_afe = clk_afe_chain\[4\];"
puts $verilog "  assign q_reg = clk_reg_chain\[4\];"
proc buffer {stream master name input} {
  puts $stream "  wire ${name}_out;"
  puts $stream "  $master $name (.A($input), .X(${name}_out));"
}
buffer $verilog sg13g2_buf_16 clock_trunk_1 clk_core
buffer $verilog sg13g2_buf_8 clock_branch_2 clock_trunk_1_out
buffer $verilog sg13g2_buf_4 clock_leaf_3 clock_branch_2_out
buffer $verilog sg13g2_buf_4 clock_leaf_4 clock_branch_2_out
puts $verilog "  sg13g2_slgcp_1 gate (.CLK(clock_branch_2_out), .GATE(en), .SCE(te), .GCLK(gclk));"
buffer $verilog sg13g2_buf_4 clock_leaf_5 gclk
buffer $verilog sg13g2_buf_8 clock_trunk_6 clk_afe
buffer $verilog sg13g2_buf_4 clock_leaf_7 clock_trunk_6_out
buffer $verilog sg13g2_buf_8 clock_trunk_8 clk_reg
buffer $verilog sg13g2_buf_4 clock_leaf_9 clock_trunk_8_out
set leaves {clk_core {clock_leaf_3 clock_leaf_4 clock_leaf_5} clk_afe clock_leaf_7 clk_reg clock_leaf_9}
foreach {clock count} $registers {
  set group [dict get $leaves $clock]
  for {set k 0} {$k < $count} {incr k} {
    set leaf [lindex $group [expr {$k * [llength $group] / $count}]]
    puts $verilog "  sg13g2_dfrbpq_1 ${clock}_r$k (.CLK(${leaf}_out), .D(${clock}_chain\[$k\]), .RESET_B(rst_n), .Q(${clock}_chain\[[expr {$k + 1}]\]));"
  }
}
puts $verilog "endmodule"
close $verilog

# place
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/clock_wire_example.v
link_design clock_wire_example
initialize_floorplan -utilization 15 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.3
detailed_placement
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# regions, trunk rule and clock nets as the flow records them
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($microns)}]
set width [expr {([$core xMax] - [$core xMin]) / double($microns) / 5}]
set index 0
foreach name {west equalizer carrier decoder port} {
  set box [list [expr {$left + $index * $width}] [expr {[$core yMin] / double($microns)}] \
    [expr {$left + ($index + 1) * $width}] [expr {[$core yMax] / double($microns)}]]
  odb::dbStringProperty_create $block "region $name" [list $box]
  incr index
}
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set factor [expr {$name in {Metal1 Metal2} ? 1 : 2}]
  lappend widths $name [expr {$factor * [$layer getWidth] / double($microns)}]
  lappend spacings $name [expr {$factor * [$layer getSpacing] / double($microns)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    $net setSigType CLOCK
    if {[string match clock_trunk_* [$inst getName]]} {
      $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    }
  }
}
foreach clock {clk_core clk_afe clk_reg} {
  [[$block findBTerm $clock] getNet] setSigType CLOCK
}
[[[$block findInst gate] findITerm GCLK] getNet] setSigType CLOCK
write_db $out/clock_wire_example.odb
