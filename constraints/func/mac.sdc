source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $mac_input_max [get_ports mac_ready]
set_input_delay {*}$outside -min 0.0 [get_ports mac_ready]

set link [get_ports {mac_data* mac_valid mac_last mac_error}]
set_output_delay {*}$outside -max $mac_output_max $link
set_output_delay {*}$outside -min 0.0 $link
