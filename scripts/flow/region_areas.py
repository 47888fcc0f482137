# runs in OpenROAD's Python:
# openroad -python -no_splash -exit scripts/flow/region_areas.py --odb DATABASE [--base DATABASE]
# Cell area of each region that the floorplan recorded, by kind of cell, with
# the change against a base database when one is given.

import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--base")
parser.add_argument("--out")
args = parser.parse_args()

REGIONS = ("west", "equalizer", "carrier", "decoder", "port")
KINDS = ("registers", "logic", "repair", "hold", "clock", "spares")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdf|dll|dlh|dfrbp|sighold)")
BUFFERS = re.compile(r"^sg13g2_(buf|inv|dly|clkbuf|clkinv)_")


def kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if name.startswith("spare_"):
        return "spares"
    if master == "sg13g2_slgcp_1" or SEQUENTIAL.match(master):
        return "registers"
    if name.startswith(("clkbuf", "clkload", "clock_", "clk_")) or "_clk_" in name and BUFFERS.match(master):
        return "clock"
    if "hold" in name or master.startswith("sg13g2_dly"):
        return "hold"
    # synthesis names its cells _N_; the resizer names its own by purpose
    if BUFFERS.match(master) and not re.search(r"_\d+_$", name):
        return "repair"
    return "logic"


def measure(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    regions = {}
    for region in REGIONS:
        prop = odb.dbStringProperty.find(block, f"region {region}")
        if prop is None:
            raise SystemExit(f"region_areas.py: {path} records no region {region}")
        regions[region] = [[float(value) * um for value in box.split()] for box in re.findall(r"\{([^{}]*)\}", prop.getValue())]
    table = {region: dict.fromkeys(KINDS, 0.0) for region in REGIONS + ("outside",)}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP"):
            continue
        x, y = inst.getLocation()
        where = next((region for region, boxes in regions.items()
                      if any(left <= x < right and bottom <= y < top for left, bottom, right, top in boxes)), "outside")
        table[where][kind(inst)] += master.getWidth() * master.getHeight() / um / um
    rooms = {region: sum((right - left) * (top - bottom) for left, bottom, right, top in boxes) / um / um
             for region, boxes in regions.items()}
    return table, rooms


table, rooms = measure(args.odb)
base = measure(args.base)[0] if args.base else None
lines = ["region\troom_um2\t" + "\t".join(KINDS) + "\ttotal_um2\tfill_pct" + ("\tbase_fill_pct\tgain_um2" if base else "")]
for region in REGIONS + ("outside",):
    total = sum(table[region].values())
    room = rooms.get(region)
    fill = f"{100 * total / room:.1f}" if room else "-"
    line = f"{region}\t{room or 0:.0f}\t" + "\t".join(f"{table[region][k]:.0f}" for k in KINDS) + f"\t{total:.0f}\t{fill}"
    if base:
        base_total = sum(base[region].values())
        base_fill = f"{100 * base_total / room:.1f}" if room else "-"
        gains = "/".join(f"{table[region][k] - base[region][k]:+.0f}" for k in KINDS)
        line += f"\t{base_fill}\t{total - base_total:+.0f} ({gains})"
    lines.append(line)
text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
