kind = "block"
kit = "sky130hd"
cells = 64000

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.225]

# reference part: core at 90 MHz, AFE at half the core rate
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 22.222
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.225]

[[goal]]
figure = "bench_cycles_per_kchip"
min = 3960
max = 4000
