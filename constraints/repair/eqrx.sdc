# The flow repairs functional timing with the scan enable left free, so that
# shift paths and the enable's own tree are buffered and hold-fixed too. It is
# read from the project's root. The layout is closed at the 150 MHz grade,
# and the 133 MHz grade is signed off on the same layout.
set ::eqrx_grade 150
source constraints/func/clocks.sdc

# Functional mode holds the reset bypass off.
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# scan ports, at a quarter of each period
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

# The enable is timed from the core clock alone. Its paths into the other
# domains then fall under the crossing bounds, which hold the whole tree to
# the core period.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.25 * [get_property [get_clocks clk_core] period]}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

source constraints/func/afe.sdc
source constraints/func/mac.sdc
source constraints/func/reg.sdc
source constraints/func/crossings.sdc
