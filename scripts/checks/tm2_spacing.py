#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# TM2.bR of the kit's recommended rules
SPACE = 5.0
WIDTH = 5.0
RUN = 50.0


def fail(message):
    print(f"tm2_spacing: FAIL: {message}")
    sys.exit(1)


def kit_layer(properties, name):
    match = re.search(rf"<name>{re.escape(name)}</name>\s*<source>(\d+)/(\d+)", properties)
    if not match:
        fail(f"{name} not found in the kit's layer properties")
    return int(match.group(1)), int(match.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, when the GDS holds more than one")
parser.add_argument("--limit", type=int, default=50, help="violations printed")
args = parser.parse_args()

try:
    import klayout.db as kdb
except ImportError:
    fail("the KLayout Python module is not installed")

pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
properties_path = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
if not properties_path.is_file():
    fail(f"missing {properties_path}")
properties = properties_path.read_text()
metal = kit_layer(properties, "TopMetal2.drawing")
inductor = kit_layer(properties, "IND.drawing")

if not Path(args.gds).is_file():
    fail(f"no GDS at {args.gds}")
layout = kdb.Layout()
layout.read(args.gds)
if args.top:
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
elif len(layout.top_cells()) == 1:
    top = layout.top_cell()
else:
    fail(f"{len(layout.top_cells())} top cells, choose one with --top")

# Shapes of every level are merged, so straps, rings and macro metal are
# measured together. Inductors are left out as in the kit's deck.
def region(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))

shapes = region(metal) - region(inductor)
shapes.merge()
if shapes.is_empty():
    fail(f"no TopMetal2 shapes on {metal[0]}/{metal[1]} in {top.name}")

# wide parts are what survives shrinking and regrowing by half the width
dbu = layout.dbu
half = round(WIDTH / 2 / dbu)
wide = shapes.sized(-half).sized(half)
# Shielding is off because a line's own wide part, which coincides with it,
# would otherwise hide the neighbour. Each gap then comes back once from
# either side.
pairs = shapes.separation_check(
    wide, round(SPACE / dbu), False, kdb.Metrics.Projection, None, round(RUN / dbu) + 1, None, False)

print(f"tm2_spacing: {args.gds}, top cell {top.name}")
print(f"TopMetal2 {metal[0]}/{metal[1]} less IND {inductor[0]}/{inductor[1]}: {shapes.count()} merged shapes, "
      f"{wide.count()} wider than {WIDTH} um")
print(f"rule: space {SPACE} um where one line is wider than {WIDTH} um and the parallel run exceeds {RUN} um")

gaps = {}
for pair in pairs.each():
    box = pair.bbox()
    gaps.setdefault((box.left, box.bottom, box.right, box.top), pair)
found = [gaps[key] for key in sorted(gaps)]
for pair in found[:args.limit]:
    box = pair.bbox()
    space = pair.distance() * dbu
    run = max(pair.first.length(), pair.second.length()) * dbu
    print(f"violation: space {space:.3f} um over {run:.1f} um, box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
          f"({box.right * dbu:.3f}, {box.top * dbu:.3f})")
if len(found) > args.limit:
    print(f"... {len(found) - args.limit} more")
if found:
    fail(f"{len(found)} TM2.bR violations")
print("tm2_spacing: PASS, no TM2.bR violation")
