# The grade (133 or 150) is set by the file that reads this one.
source constraints/grades.tcl
set periods [dict get $grade_periods $::eqrx_grade]
foreach clock {clk_core clk_afe clk_reg} {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The trees are built to keep every clock pin within 150 ps at slow.
set_max_transition 0.150 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# every port
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
