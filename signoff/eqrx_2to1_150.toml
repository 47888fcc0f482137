include = ["signoff/eqrx_2to1_150.limits.toml", "signoff/eqrx.common.toml"]
design = "designs/eqrx_150.json"

# The kit's extra DRC rules run on one thread and took about three hours
# on this die, against the command's time-out of 180 minutes.
patience = 2

# The derivative's layout is its build's eco variant, laid out from the
# base's synthesized netlist, which is the reference of its equivalence.
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/eqrx/base/1_2_yosys.v"
odb = "build/flow_2to1/results/ihp-sg13g2/eqrx/$variant/6_final.odb"
gds = "build/flow_2to1/results/ihp-sg13g2/eqrx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/eqrx_150.sdc"]

# scan shift, the same in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift/eqrx.sdc"]
