#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
source = os.path.join(root, "design.json")
target = os.path.join(root, "designs", "eqrx_sky130.json")

periods = {"clk_core": 11.111, "clk_afe": 22.222, "clk_reg": 20.0}

parser = argparse.ArgumentParser(description="Write designs/eqrx_sky130.json from design.json.")
action = parser.add_mutually_exclusive_group()
action.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
action.add_argument("--digest", action="store_true", help="print a digest of the reference's sources instead of writing")
arguments = parser.parse_args()

with open(source) as handle:
    design = json.load(handle)

# wrappers
design["files"] = [path.replace("rtl/ihp/", "rtl/sky130/") for path in design["files"]]
design["macros"] = ["sky130_sram_1kbyte_1rw1r_32x256_8"]

missing = [path for path in design["files"] + design["inc"] if not os.path.exists(os.path.join(root, path))]
if missing:
    sys.exit("design.json names sources that the reference lacks: " + " ".join(missing))

# reference clocks
for clock in design["clocks"]:
    if clock["port"] not in periods:
        sys.exit("design.json has a clock with no reference period: " + clock["port"])
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

design["platform"] = "sky130hd"
design["flow"] = {"config": "flow/sky130/config.mk", "sdc": ["flow/sky130/eqrx.sdc"]}

text = json.dumps(design, indent=2) + "\n"

# The digest covers the file list and the content of every source, so a
# synthesis is repeated when either changes, whatever the files' dates.
if arguments.digest:
    sources = list(design["files"])
    for folder in design["inc"]:
        for directory, _, names in sorted(os.walk(os.path.join(root, folder))):
            sources += sorted(os.path.relpath(os.path.join(directory, name), root) for name in names)
    synthesized = {key: design.get(key) for key in ("top", "files", "inc", "defines")}
    digest = hashlib.sha256(json.dumps(synthesized, sort_keys=True).encode())
    for path in sources:
        with open(os.path.join(root, path), "rb") as handle:
            digest.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
    print(digest.hexdigest())
    sys.exit(0)

current = None
if os.path.exists(target):
    with open(target) as handle:
        current = handle.read()

if arguments.check:
    if current != text:
        print("designs/eqrx_sky130.json differs from design.json: run flow/sky130/reference_design.py")
        sys.exit(1)
    sys.exit(0)

# Rewrite only a changed file, and otherwise just renew its date for make.
os.makedirs(os.path.dirname(target), exist_ok=True)
if current == text:
    os.utime(target)
else:
    with open(target, "w") as handle:
        handle.write(text)
