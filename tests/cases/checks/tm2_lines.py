#!/usr/bin/env python3
import argparse

import klayout.db as kdb

# two TopMetal2 lines 10 um wide and 60 um long, side by side
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--space", type=float, required=True, help="um between the lines")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_lines")
metal = layout.layer(134, 0)
top.shapes(metal).insert(kdb.DBox(0, 0, 10, 60))
top.shapes(metal).insert(kdb.DBox(10 + args.space, 0, 20 + args.space, 60))
layout.write(args.gds)
print(f"{args.gds}: TopMetal2 lines 10 um x 60 um, {args.space} um apart")
