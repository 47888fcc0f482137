# Functional mode holds the chains and the reset bypass off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# scan ports
foreach {clock inputs outputs} {
  clk_core scan_core_in* scan_core_out*
  clk_afe scan_afe_in scan_afe_out
  clk_reg scan_reg_in scan_reg_out
} {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0.0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0.0 [get_ports $outputs]
}

# The scan ports carry data only in shift mode, which times them against the
# tester's budget, so their paths are cut here.
set_false_path -from [get_ports {scan_core_in* scan_afe_in scan_reg_in}]
set_false_path -to [get_ports {scan_core_out* scan_afe_out scan_reg_out}]
