include = ["signoff/eqrx_150.limits.toml", "signoff/eqrx.common.toml"]
design = "designs/eqrx_150.json"

# The kit's extra DRC rules run on one thread and took about three hours
# on this die, against the command's time-out of 180 minutes.
patience = 2

# The signed-off layout is the flow's eco variant (flow/eco.tcl); the
# parasitics of the base layout feed that stage (-D variant=base).
[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/eqrx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eqrx/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eqrx/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/eqrx_150.sdc"]

# scan shift, the same in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift/eqrx.sdc"]
