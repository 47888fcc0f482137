set core_period [get_property [get_clocks clk_core] period]

# The three clocks are asynchronous. Every crossing ends in a two-stage
# synchronizer, or is a held word qualified by one, so hold between them has no
# meaning and is cut. Setup is replaced by a bound of the faster period, which
# keeps the bits of a Gray pointer or a held word within one receiving cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_afe] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_afe]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_afe]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# The resets are asserted asynchronously and enter only the reset
# synchronizers and the FIFO's clear, so they carry no clock. Their delay is
# bounded to the core period, and removal has no meaning without a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_afe_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_afe_n rst_reg_n}]
