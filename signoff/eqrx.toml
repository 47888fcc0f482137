include = "signoff/eqrx.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func/eqrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/eqrx.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/eqrx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eqrx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eqrx/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_afe_in", "scan_afe_out", "scan_reg_in", "scan_reg_out"]
stage = "layout"
reason = "the scan flops are swapped in at the floorplan and stitched after global placement, on scan ports that the RTL declares with its outputs tied low"
