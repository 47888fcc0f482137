#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("cut_netlist")
parser.add_argument("--index", type=int, default=50, help="scan input to cut, counted in file order")
args = parser.parse_args()
text = Path(args.netlist).read_text()

# that scan input is moved onto a new undriven net
pins = list(re.finditer(r"\.SCD\((\\\S+ |[^()]+)\)", text))
if len(pins) <= args.index:
    raise SystemExit(f"only {len(pins)} scan inputs in {args.netlist}")
pin = pins[args.index]
instance = re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text[:pin.start()], flags=re.M)[-1]
text = text[:pin.start()] + ".SCD(scan_cut)" + text[pin.end():]
text = re.sub(r"(\bmodule\b[^;]*;)", r"\1\n wire scan_cut;", text, count=1)
Path(args.cut_netlist).write_text(text)
print(f"scan input of {instance.strip()} cut from {pin.group(1).strip()}")
