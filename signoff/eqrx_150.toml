include = ["signoff/eqrx_150.limits.toml", "signoff/eqrx.common.toml"]
design = "designs/eqrx_150.json"

[[mode]]
name = "func"
sdc = ["constraints/func/eqrx_150.sdc"]

# scan shift, the same in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift/eqrx.sdc"]
