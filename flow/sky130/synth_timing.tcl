set corner $::env(CORNER)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macros $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# The SRAM ships a typical view only. It is read at every corner, and the
# derate in the SDC stands in for its slow and fast delays.
read_liberty $cells/sky130_fd_sc_hd__$corner.lib
read_liberty $macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

read_verilog $::env(NETLIST)
link_design eqrx

# ideal clocks, no wires
read_sdc flow/sky130/eqrx.sdc

# worst setup slack by group
puts "corner $corner"
puts [format "%-14s %10s %10s  %s" group "slack (ns)" failing "worst endpoint"]
foreach group {clk_core clk_afe clk_reg asynchronous {path delay}} {
  set failing [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -slack_max 0]
  set worst [lindex [find_timing_paths -path_delay max -path_group [list $group]] 0]
  puts [format "%-14s %10.3f %10d  %s" $group [get_property $worst slack] [llength $failing] \
    [get_full_name [get_property $worst endpoint]]]
}

# the taps' product registers, where the multiplier mapping shows
set products [get_pins -quiet u_equalizer/g_tap*/product*/D]
if {[llength $products] == 0} {
  error "no product register of the equalizer taps found"
}
set failing [find_timing_paths -path_delay max -to $products -group_path_count 100000 -slack_max 0]
set worst [lindex [find_timing_paths -path_delay max -to $products] 0]
puts [format "%-14s %10.3f %10d  %s" products [get_property $worst slack] [llength $failing] \
  [get_full_name [get_property $worst endpoint]]]
report_tns -digits 3

report_checks -path_delay max -path_group clk_core -group_path_count 10 -format end -digits 3
report_checks -path_delay max -path_group clk_core -fields {slew cap fanout} -digits 3
