# Clock periods of the two speed grades, in ns. The port budgets below are
# the external devices' own timing, so both grades share them.
set grade_periods {
  133 {clk_core 7.5   clk_afe 15.0   clk_reg 20.0}
  150 {clk_core 6.666 clk_afe 13.332 clk_reg 20.0}
}

# port budgets, in ns
set afe_input_max 6.0
set mac_input_max 3.0
set mac_output_max 3.4
set reg_input_max 9.0
set reg_output_max 9.0
