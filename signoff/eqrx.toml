include = ["signoff/eqrx.limits.toml", "signoff/eqrx.common.toml", "signoff/eqrx.faults.toml"]
design = "design.json"

# 133 MHz grade of the layout closed at 150 MHz
[[mode]]
name = "func"
sdc = ["constraints/func/eqrx.sdc"]

# scan shift, the same in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift/eqrx.sdc"]
