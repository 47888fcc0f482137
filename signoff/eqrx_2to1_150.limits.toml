kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Derivative in a 2:1 outline, 150 MHz speed grade: core 6.666 ns, AFE sample clock 13.332 ns (75 MHz),
# register port and scan shift as in the 133 MHz grade; port budgets are the
# external devices' own timing and do not scale with the clocks

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.225]

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls in func: drive and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift: tester budget of 10 ns (25%) on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_kchip"
min = 3960
max = 4000

# the outline of a 2:1 slot, sized as the strip from the frozen netlist at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2665000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.95
max = 2.05
