source /opt/signoff/sdc.tcl

set samples [get_ports {afe_valid afe_i* afe_q*}]
set outside [at_mean_arrival clk_afe]
set_input_delay {*}$outside -max $afe_input_max $samples
set_input_delay {*}$outside -min 0.0 $samples
