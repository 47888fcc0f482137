source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.0 [get_ports mac_ready]
set_input_delay {*}$outside -min 0.0 [get_ports mac_ready]

set link [get_ports {mac_data* mac_valid mac_last mac_error}]
set_output_delay {*}$outside -max 3.4 $link
set_output_delay {*}$outside -min 0.0 $link
