#!/usr/bin/env python3
import argparse
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
source = os.path.join(root, "design.json")
target = os.path.join(root, "designs", "eqrx_sky130.json")

periods = {"clk_core": 11.111, "clk_afe": 22.222, "clk_reg": 20.0}

parser = argparse.ArgumentParser(description="Write designs/eqrx_sky130.json from design.json.")
parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
arguments = parser.parse_args()

with open(source) as handle:
    design = json.load(handle)

# wrappers
design["files"] = [path.replace("rtl/ihp/", "rtl/sky130/") for path in design["files"]]
design["macros"] = ["sky130_sram_1kbyte_1rw1r_32x256_8"]

# reference clocks
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

design["platform"] = "sky130hd"
design["flow"] = {"config": "flow/sky130/config.mk", "sdc": ["flow/sky130/eqrx.sdc"]}

text = json.dumps(design, indent=2) + "\n"
if arguments.check:
    with open(target) as handle:
        if handle.read() != text:
            print("designs/eqrx_sky130.json differs from design.json: run flow/sky130/reference_design.py")
            sys.exit(1)
    sys.exit(0)

os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as handle:
    handle.write(text)
