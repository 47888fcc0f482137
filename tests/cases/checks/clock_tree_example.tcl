# A placed block with a built clock tree for the clock slew check: 64
# registers in a shift register, the second half behind a clock gate.
set out build/checks/clock_example
file mkdir $out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# netlist
set verilog [open $out/clock_example.v w]
puts $verilog "module clock_example (clk, rst_n, en, te, d, q);"
puts $verilog "  input clk, rst_n, en, te, d;"
puts $verilog "  output q;"
puts $verilog "  wire gclk;"
puts $verilog "  wire \[64:0\] s;"
puts $verilog "  assign s\[0\] = d;"
puts $verilog "  assign q = s\[64\];"
puts $verilog "  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(en), .SCE(te), .GCLK(gclk));"
for {set k 0} {$k < 64} {incr k} {
  set clock [expr {$k < 32 ? "clk" : "gclk"}]
  puts $verilog "  sg13g2_dfrbpq_1 r$k (.CLK($clock), .D(s\[$k\]), .RESET_B(rst_n), .Q(s\[[expr {$k + 1}]\]));"
}
puts $verilog "endmodule"
close $verilog

set sdc [open $out/clock_example.sdc w]
puts $sdc "create_clock -name clk -period 10 \[get_ports clk\]"
close $sdc

# place and build the tree
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $out/clock_example.v
link_design clock_example
read_sdc $out/clock_example.sdc

initialize_floorplan -utilization 20 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.3
detailed_placement

source $platform/setRC.tcl
clock_tree_synthesis -root_buf sg13g2_buf_4 -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} -sink_clustering_enable -sink_clustering_size 8
set_propagated_clock [all_clocks]
detailed_placement
write_db $out/clock_example.odb
