include = "signoff/eqrx_sky130.limits.toml"
design = "designs/eqrx_sky130.json"

[files]
synth = "build/sky130/results/sky130hd/eqrx/base/1_2_yosys.v"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["flow/sky130/eqrx.sdc"]
