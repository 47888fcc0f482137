source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_reg]
set requests [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max $reg_input_max $requests
set_input_delay {*}$outside -min 0.0 $requests

set replies [get_ports {reg_ack reg_rdata* reg_irq}]
set_output_delay {*}$outside -max $reg_output_max $replies
set_output_delay {*}$outside -min 0.0 $replies
