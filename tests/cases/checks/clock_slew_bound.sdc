create_clock -name clk -period 10 [get_ports clk]
set_max_transition -clock_path 0.150 [get_clocks clk]
