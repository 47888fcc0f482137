source /opt/signoff/sdc.tcl

set tester 10.0

foreach {clock inputs outputs} {
  clk_core {mac_ready scan_core_in*} {mac_data* mac_valid mac_last mac_error scan_core_out*}
  clk_afe {afe_valid afe_i* afe_q* scan_afe_in} {scan_afe_out}
  clk_reg {reg_req reg_we reg_addr* reg_wdata* scan_reg_in} {reg_ack reg_rdata* reg_irq scan_reg_out}
} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $tester [get_ports $inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  set_output_delay {*}$outside -max $tester [get_ports $outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# scan enable, into every domain
foreach clock {clk_core clk_afe clk_reg} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $tester -add_delay [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
}
