# runs in OpenROAD's Python:
# openroad -python -no_splash -exit scripts/checks/eco_wiring.py --base BASE.odb --eco ECO.odb --nets NETS [NEIGHBOURS]

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="routed database before the change")
parser.add_argument("--eco", required=True, help="routed database after the change")
parser.add_argument("--nets", required=True, nargs="+",
                    help="files of the nets that the change may reroute, one name a line; the first may not be empty")
parser.add_argument("--frozen-layers", nargs="+", default=["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"],
                    help="layers whose shapes never change")
parser.add_argument("--show", type=int, default=20, help="failures printed for each kind")
args = parser.parse_args()

failures = Counter()


def fail(kind, message):
    failures[kind] += 1
    if failures[kind] <= args.show:
        print(f"FAIL  {kind}: {message}")


def load(path):
    if not Path(path).is_file():
        sys.exit(f"eco wiring: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"eco wiring: cannot read {path}")
    return db.getChip().getBlock()


# Every shape of a regular wire as (layer, box) or (via, x, y). The path
# iterator leaves out patches (RECT), which are four offsets from the last
# point, stored after the opcode.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), path_shape.point.x(), path_shape.point.y()))
            else:
                box = shape.getBox()
                shapes.append((path_shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, x, y = None, 0, 0
    while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif op == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + offset) for offset in range(4))
            shapes.append((layer, x + x1, y + y1, x + x2, y + y2))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("via", via.getName(), x, y))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def via_layers(name):
    for block in (eco, base):
        via = block.getDataBase().getTech().findVia(name) or block.findVia(name)
        if via:
            return [box.getTechLayer().getName() for box in via.getBoxes()]
    sys.exit(f"eco wiring: via {name} is in neither database")


def wiring(block):
    nets = {}
    for net in block.getNets():
        wire = net.getWire()
        nets[net.getName()] = {
            "wire": sorted(wire_shapes(wire)) if wire else [],
            "special": sorted(special_shapes(net)),
            "supply": net.getSigType() in ("POWER", "GROUND"),
        }
    return nets


def placement(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())
            for inst in block.getInsts()}


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            boxes += [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in bpin.getBoxes()]
        found[bterm.getName()] = sorted(boxes)
    return found


# The metal of a net's terminals, wires and vias, joined where shapes on one
# layer touch. A terminal that lies apart from the others is an open, and a
# piece that reaches no terminal floats.
def connectivity(block, net):
    tech = block.getDataBase().getTech()
    routing = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    pieces = []
    terminals = []
    for iterm in net.getITerms():
        terminals.append(len(pieces))
        pieces.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                       for layer, rect in iterm.getGeometries() if layer.getName() in routing])
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            boxes += [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in bpin.getBoxes()]
        terminals.append(len(pieces))
        pieces.append(boxes)
    wire = net.getWire()
    for shape in wire_shapes(wire) if wire else []:
        if shape[0] == "via":
            via = tech.findVia(shape[1]) or block.findVia(shape[1])
            x, y = shape[2], shape[3]
            pieces.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x,
                            box.yMax() + y) for box in via.getBoxes() if box.getTechLayer().getName() in routing])
        else:
            pieces.append([shape])
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(pieces)):
        for second in range(first + 1, len(pieces)):
            if root(first) == root(second):
                continue
            if any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
                   for a in pieces[first] for b in pieces[second]):
                parent[root(first)] = root(second)
    groups = {root(index) for index in terminals}
    floating = {root(index) for index in range(len(pieces)) if index not in terminals} - groups
    return len(groups), len(floating)


listed = set()
for index, path in enumerate(args.nets):
    if not Path(path).is_file():
        sys.exit(f"eco wiring: missing {path}")
    with open(path) as stream:
        names = {line.strip() for line in stream if line.strip()}
    if not names and index == 0:
        sys.exit(f"eco wiring: {path} names no net")
    print(f"eco wiring: {len(names)} nets listed in {path}")
    listed |= names

base = load(args.base)
eco = load(args.eco)

# cells: a metal-only change adds, removes, moves, resizes and turns none
before = placement(base)
after = placement(eco)
for name in sorted(before.keys() - after.keys()):
    fail("cell removed", name)
for name in sorted(after.keys() - before.keys()):
    fail("cell added", name)
for name in sorted(before.keys() & after.keys()):
    old, new = before[name], after[name]
    if old[0] != new[0]:
        fail("cell resized", f"{name} {old[0]} -> {new[0]}")
    if old[1:3] != new[1:3]:
        fail("cell moved", f"{name} ({old[1]}, {old[2]}) -> ({new[1]}, {new[2]})")
    if old[3] != new[3]:
        fail("cell turned", f"{name} {old[3]} -> {new[3]}")

old_pins, new_pins = pins(base), pins(eco)
for name in sorted(old_pins.keys() | new_pins.keys()):
    if old_pins.get(name) != new_pins.get(name):
        fail("pin changed", name)

# wiring of every net
old_nets, new_nets = wiring(base), wiring(eco)
names = old_nets.keys() | new_nets.keys()
changed = set()
empty = {"wire": [], "special": [], "supply": False}
for name in sorted(names):
    old, new = old_nets.get(name, empty), new_nets.get(name, empty)
    if old["wire"] == new["wire"] and old["special"] == new["special"]:
        continue
    changed.add(name)
    shapes = Counter(old["wire"] + old["special"])
    shapes.subtract(Counter(new["wire"] + new["special"]))
    moved = [shape for shape, count in shapes.items() if count]
    layers = set()
    for shape in moved:
        layers.update(via_layers(shape[1]) if shape[0] == "via" else [shape[0]])
    if old["supply"] or new["supply"]:
        fail("supply net changed", f"{name}, {len(moved)} shapes")
    if layers & set(args.frozen_layers):
        fail("frozen layer changed", f"{name} on {' '.join(sorted(layers & set(args.frozen_layers)))}")
    if name not in listed:
        fail("unlisted net rerouted", f"{name}, {len(moved)} shapes on {' '.join(sorted(layers))}")

for name in sorted(listed - new_nets.keys()):
    fail("listed net missing", name)

# the listed nets are joined, each in one piece
joined = 0
for name in sorted(listed & new_nets.keys()):
    net = eco.findNet(name)
    groups, floating = connectivity(eco, net)
    if groups > 1:
        fail("open", f"{name} in {groups} pieces")
    elif floating:
        fail("floating wire", f"{name}, {floating} pieces")
    else:
        joined += 1

print(f"eco wiring: cells {len(before)} before, {len(after)} after; nets compared {len(names)}, "
      f"nets changed {len(changed)} ({len(changed & listed)} listed, {len(changed - listed)} not), "
      f"nets in the list {len(listed)}, listed nets joined {joined}")
for kind, count in sorted(failures.items()):
    print(f"eco wiring: {kind} {count}")
print("eco wiring: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
