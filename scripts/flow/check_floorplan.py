# runs in OpenROAD's Python: openroad -python -no_splash -exit scripts/flow/check_floorplan.py --odb DATABASE

import argparse
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[2]

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", default=str(ROOT / "flow/config.mk"))
parser.add_argument("--layout", default="strip", help="the layout's settings, flow/layouts/LAYOUT.mk")
parser.add_argument("--limits", default=str(ROOT / "signoff/eqrx.limits.toml"))
parser.add_argument("--west", default=r"^(afe_|clk_afe$|rst_afe_n$|scan_afe_)", help="pins that belong on the west edge")
parser.add_argument("--utilization", type=float, nargs=2, default=[0.50, 0.62], help="least and most core utilization")
parser.add_argument("--region-utilization", type=float, default=0.60, help="most cell area in any region")
parser.add_argument("--aspect", type=float, default=4.0, help="die aspect, where the limits set no goal die_aspect")
parser.add_argument("--core-chains", type=int, default=8)
parser.add_argument("--legal", action=argparse.BooleanOptionalAction, default=None,
                    help="cells are legalized (default: unless the database is a global placement)")
args = parser.parse_args()

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


config = settings(args.config) | settings(ROOT / "flow/layouts" / f"{args.layout}.mk")
legal = args.legal if args.legal is not None else "place_gp" not in Path(args.odb).name
limits = tomllib.loads(Path(args.limits).read_text())
db = odb.read_db(odb.dbDatabase.create(), args.odb)
block = db.getChip().getBlock()
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def area(box):
    return box.dx() * box.dy() / um / um


def overlap(box, left, bottom, right, top):
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


def master_area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / um / um


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]

# outline and utilization
ratio = die.dx() / die.dy()
goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
if "die_aspect" in goals:
    low, high = goals["die_aspect"]["min"], goals["die_aspect"]["max"]
    check(low <= ratio <= high, f"die {die.dx() / um:.1f} x {die.dy() / um:.1f} um, aspect {ratio:.3f}:1 (goal {low:g} to {high:g})")
else:
    check(abs(ratio / args.aspect - 1) < 0.02, f"die {die.dx() / um:.1f} x {die.dy() / um:.1f} um, aspect {ratio:.2f}:1 (target {args.aspect:g}:1)")
utilization = (sum(map(master_area, cells)) + sum(map(master_area, macros))) / area(core)
low, high = args.utilization
check(low <= utilization <= high, f"utilization {100 * utilization:.1f}% of the core (cells and SRAMs; {100 * low:g} to {100 * high:g}%)")
die_goal = goals.get("die_area_um2", {}).get("max")
check(die_goal is not None and area(die) <= die_goal, f"die area {area(die):.0f} um2 (goal at most {die_goal})")
die_setting = [float(value) for value in config.get("DIE_AREA", "").split()]
check(len(die_setting) == 4 and abs((die_setting[2] - die_setting[0]) * um - die.dx()) < 1 and abs((die_setting[3] - die_setting[1]) * um - die.dy()) < 1,
      f"flow sets the die explicitly (DIE_AREA {config.get('DIE_AREA')})")
check(all(inst.isPlaced() for inst in cells), f"{len(cells)} cells placed")

# regions, as the flow recorded them
for name in ("region west", "region equalizer", "region carrier", "region decoder", "region port"):
    prop = odb.dbStringProperty.find(block, name)
    if prop is None:
        check(False, f"{name} recorded by the flow")
        continue
    boxes = [[float(value) * um for value in box.split()] for box in re.findall(r"\{([^{}]*)\}", prop.getValue())]
    room = sum((right - left) * (top - bottom) for left, bottom, right, top in boxes) / um / um
    used = 0.0
    for inst in cells:
        x, y = inst.getLocation()
        if any(left <= x < right and bottom <= y < top for left, bottom, right, top in boxes):
            used += master_area(inst)
    check(used / room <= args.region_utilization, f"{name}: {100 * used / room:.1f}% of {room:.0f} um2 (at most {100 * args.region_utilization:g}%)")

# macros: on the long edges that the layout's rows name, oriented and with
# pins facing the logic, clear of cells
halo = float(config.get("SRAM_KEEPOUT", "0")) * um
rows = {bank: edge for edge in ("north", "south") for bank in config.get(f"SRAM_ROW_{edge.upper()}", "").split()}
check(len(macros) == 6 and len(rows) == 6, f"{len(macros)} SRAMs, {len(rows)} in the layout's rows")
for macro in macros:
    name = macro.getName()
    bank = re.sub(r"[./]u_macro$", "", name).replace(".", "/")
    box = macro.getBBox()
    north = abs(box.yMax() - core.yMax()) < um
    south = abs(box.yMin() - core.yMin()) < um
    pins = [iterm.getAvgXY() for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
    pin_y = sum(y for found, x, y in pins if found) / len(pins)
    faces = "south" if pin_y < (box.yMin() + box.yMax()) / 2 else "north"
    orient = macro.getOrient()
    wanted = ("R0", "south") if north else ("MX", "north") if south else (None, None)
    edge_ok = (north and rows.get(bank) == "north") or (south and rows.get(bank) == "south")
    check(edge_ok and (orient, faces) == wanted, f"{name}: {orient} on the {'north' if north else 'south' if south else 'inner'} edge (row {rows.get(bank, 'none')}), pins facing {faces}")
    check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name}: fixed ({macro.getPlacementStatus()})")
    left, bottom, right, top = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    near = [row.getName() for row in block.getRows() if overlap(row.getBBox(), left, bottom, right, top)]
    check(not near, f"{name}: no row within the keep-out of {halo / um:g} um" + (f" ({near[0]})" if near else ""))
    if legal:
        crowding = [inst.getName() for inst in cells if overlap(inst.getBBox(), left, bottom, right, top)]
        check(not crowding, f"{name}: no cell within the keep-out" + (f" ({len(crowding)}, {crowding[0]})" if crowding else ""))
for index, one in enumerate(macros):
    for other in macros[index + 1:]:
        box = other.getBBox()
        check(not overlap(one.getBBox(), box.xMin(), box.yMin(), box.xMax(), box.yMax()), f"{one.getName()} and {other.getName()} apart")

# pins: short edges only, AFE side west
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        check(False, f"pin {bterm.getName()} placed")
        continue
    box = boxes[0]
    edge = ("west" if box.xMin() <= die.xMin() else "east" if box.xMax() >= die.xMax()
            else "south" if box.yMin() <= die.yMin() else "north" if box.yMax() >= die.yMax() else "inside")
    wanted = "west" if re.match(args.west, bterm.getName()) else "east"
    layer = box.getTechLayer().getName()
    if edge != wanted or layer not in ("Metal2", "Metal3"):
        check(False, f"pin {bterm.getName()} on the {edge} edge, {layer} (wanted {wanted}, Metal2 or Metal3)")
pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
check(not [message for message in failures if message.startswith("pin ")], f"{len(pins)} signal pins on their short edges")

# routing layers
top = limits["routing"]["top_layer"]
check(config.get("MAX_ROUTING_LAYER") == top, f"signals routed up to {config.get('MAX_ROUTING_LAYER')} (limit {top})")
supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
               for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pins == {limits["routing"]["top_supply_layer"]}, f"supply pins on {sorted(supply_pins)}")
fastroute = Path(config["FASTROUTE_TCL"].replace("$(flow)", str(ROOT / "flow"))).read_text()
check("$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)" in fastroute, "global routing takes its layers from the flow's settings")

# clock gates: instantiated by the wrapper, used nowhere else
gates = [inst for inst in cells if inst.getMaster().getName() == "sg13g2_slgcp_1"]
check(gates and all(inst.getName().endswith("u_cell") for inst in gates), f"{len(gates)} clock gates, all from the clock_gate wrapper")


# scan chains
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def through_buffers(net):
    """The net behind any buffers and hold delay cells that repair has put in."""
    inst = driver(net)
    while inst is not None and re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()):
        net = inst.findITerm("A").getNet()
        inst = driver(net)
    return net


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        pin = source.findITerm("CLK") or source.findITerm("A")
        net = pin.getNet()
    return None


scan = [inst for inst in cells if inst.findITerm("SCD")]
plain = [inst for inst in cells if inst.findITerm("CLK") and not inst.findITerm("SCD") and inst.getMaster().getName() != "sg13g2_slgcp_1"]
check(not plain, f"{len(scan)} scan flops, {len(plain)} registers without scan" + (f" ({plain[0].getName()})" if plain else ""))
scan_enable = block.findBTerm("scan_en").getNet()
loose = [inst.getName() for inst in scan
         if inst.findITerm("SCE").getNet() is None or through_buffers(inst.findITerm("SCE").getNet()).getId() != scan_enable.getId()]
check(not loose, f"every scan enable on scan_en" + (f" ({len(loose)} not, {loose[0]})" if loose else ""))

# who reads each net through SCD
readers = {}
for inst in scan:
    net = inst.findITerm("SCD").getNet()
    if net:
        readers.setdefault(through_buffers(net).getId(), []).append(inst)

ports = [(f"scan_core_in[{band}]", f"scan_core_out[{band}]", "clk_core") for band in range(args.core_chains)]
ports += [("scan_afe_in", "scan_afe_out", "clk_afe"), ("scan_reg_in", "scan_reg_out", "clk_reg")]
stitched = set()
for scan_in, scan_out, clock in ports:
    net = block.findBTerm(scan_in).getNet()
    chain = []
    while net is not None and len(readers.get(net.getId(), [])) == 1:
        inst = readers[net.getId()][0]
        chain.append(inst)
        net = inst.findITerm("Q").getNet()
    out_net = block.findBTerm(scan_out).getNet()
    ends = bool(chain) and net is not None and out_net is not None and through_buffers(out_net).getId() == net.getId()
    domains = {clock_root(inst) for inst in chain}
    last = chain[-1].getName() if chain else ""
    pairs_ok = all(chain[k + 1].findITerm("D").getNet().getId() == chain[k].findITerm("Q").getNet().getId()
                   for k in range(len(chain) - 1) if re.search(r"(^|/)stage1\b", chain[k].getName()))
    check(ends and domains == {clock} and not re.search(r"(^|/)stage1\b", last) and pairs_ok,
          f"chain {scan_in} to {scan_out}: {len(chain)} flops in {sorted(d or '?' for d in domains)}, ends on {last or 'nothing'}")
    stitched.update(inst.getId() for inst in chain)
check(len(stitched) == len(scan), f"{len(stitched)} of {len(scan)} scan flops on the {len(ports)} chains")

print(f"{len(failures)} failures" if failures else "floorplan and scan checks passed")
sys.exit(1 if failures else 0)
