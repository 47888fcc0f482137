#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

root = Path(__file__).resolve().parents[2]
here = Path(__file__).resolve().parent

# scan port order of the testbench's in= and out= words
SCAN_BITS = [f"scan_core_{{}}[{bit}]" for bit in range(7, -1, -1)] + ["scan_afe_{}", "scan_reg_{}"]
COMPARED = 100


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            pins = directions.setdefault(match.group(1), {})
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?\s*([^;]*);", match.group(2)):
                for name in re.split(r"\s*,\s*", names.strip()):
                    if re.fullmatch(r"\w+", name):
                        pins[name] = kind
    return directions


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_netlist(path, directions):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\w+)", text)
    if len(modules) != 1:
        fail(f"{path} must hold one flat module, it holds {len(modules)}")
    ports = {}
    cells = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            if not match:
                fail(f"unparsed port declaration: {statement[:80]}")
            for name in re.split(r"\s*,\s*", match.group(4).strip()):
                name = net_name(name)
                if match.group(2):
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, instance, body = match.groups()
        if cell not in directions:
            fail(f"no model for cell {cell} of {net_name(instance)}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            if net:
                pins[pin] = net_name(net)
        cells[net_name(instance)] = (cell, pins)
    return ports, cells, aliases


class Netlist:

    def __init__(self, ports, cells, aliases, directions):
        self.ports = ports
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if directions[cell].get(pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for target, source in aliases:
            self.driver[target] = ("assign", source)
            self.loads[source].append(("assign", target))

    # buffers and inverters pass a scan or clock signal through
    def through(self, instance):
        if instance == "assign":
            return None
        cell, pins = self.cells[instance]
        if re.match(r"sg13g2_(buf|dlygate|dlyb)", cell):
            return "A", "X", False
        if re.match(r"sg13g2_inv", cell):
            return "A", "Y", True
        if re.match(r"sg13g2_slgcp", cell):
            return "CLK", "GCLK", False
        return None

    def source(self, net):
        inverted = False
        while True:
            if net in self.ports and self.ports[net] == "input":
                return ("port", net), inverted
            if net not in self.driver:
                return None, inverted
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            passing = self.through(instance)
            if passing and pin == passing[1]:
                inverted ^= passing[2]
                net = self.cells[instance][1].get(passing[0])
                if net is None:
                    return None, inverted
                continue
            return (instance, pin), inverted

    def sinks(self, net, inverted=False, seen=None):
        found = []
        seen = seen if seen is not None else set()
        if net in seen:
            return found
        seen.add(net)
        if self.ports.get(net) == "output":
            found.append((("port", net), inverted))
        for instance, pin in self.loads.get(net, []):
            if instance == "assign":
                found += self.sinks(pin, inverted, seen)
                continue
            passing = self.through(instance)
            if passing and pin == passing[0]:
                output = self.cells[instance][1].get(passing[1])
                if output:
                    found += self.sinks(output, inverted ^ passing[2], seen)
            elif pin == "SCD":
                found.append(((instance, pin), inverted))
        return found


def trace(netlist, scan_in, scan_out):
    forward = []
    inverted = False
    net = scan_in
    problem = None
    while True:
        sinks = netlist.sinks(net, inverted)
        flops = [sink for sink in sinks if sink[0][0] != "port"]
        reached = [sink for sink in sinks if sink[0] == ("port", scan_out)]
        if len(flops) > 1:
            problem = f"{net} forks to {', '.join(sink[0][0] for sink in flops[:4])}"
            break
        if not flops:
            if reached:
                return forward, reached[0][1], None
            problem = f"{net} (after {len(forward)} registers) reaches no scan input nor {scan_out}"
            break
        (instance, _), inverted = flops[0]
        if instance in forward:
            problem = f"loop at {instance}"
            break
        forward.append(instance)
        cell, pins = netlist.cells[instance]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net = pins["Q_N"]
            inverted = not inverted
        else:
            problem = f"{instance} has no output connected"
            break

    # count the rest from the scan output back to the break
    backward = []
    origin, _ = netlist.source(scan_out)
    while origin and origin[0] != "port" and origin[0] not in forward and origin[0] not in backward:
        backward.append(origin[0])
        net = netlist.cells[origin[0]][1].get("SCD")
        origin = netlist.source(net)[0] if net else None
    return forward + backward[::-1], inverted, problem


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat scan-inserted netlist of eqrx")
parser.add_argument("--log", help="flow log with the chain lengths from scan insertion")
parser.add_argument("--design", default=str(root / "design.json"))
parser.add_argument("--work", default=str(root / "build/checks/scan_shift"))
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

netlist_path = Path(args.netlist)
if not netlist_path.is_file():
    fail(f"no netlist at {netlist_path}")
design = json.loads(Path(args.design).read_text())
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit = Path(pdk) / "ihp-sg13g2/libs.ref"
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# Cell models are the kit's, with the own clock gate and a 0.1 ns
# clock-to-output delay on every flip-flop. Without that delay a register
# whose clock passes several more buffers than its neighbour's captures the
# neighbour's new value in a zero-delay simulation.
stdcell = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
sram = kit / "sg13g2_sram/verilog"
gate = root / "scripts/checks/sg13g2_slgcp_1.v"
models = [sram / f"{macro}.v" for macro in design["macros"]] + [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
for path in [stdcell, gate, *models]:
    if not path.is_file():
        fail(f"missing {path}")
text = re.sub(r"module sg13g2_slgcp_1\b.*?endmodule", "", stdcell.read_text(), flags=re.S)
text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #0.1 (", text, flags=re.M)
if count == 0:
    fail("no flip-flop primitives found in the kit's cell models")
cells_path = work / "cells.v"
cells_path.write_text(text)

# chains from the netlist
directions = pin_directions([cells_path, gate, *models])
ports, cells, aliases = read_netlist(netlist_path, directions)
netlist = Netlist(ports, cells, aliases, directions)
pairs = []
for name in sorted(ports):
    match = re.fullmatch(r"scan_(\w+)_in(\[\d+\])?", name)
    if match and ports[name] == "input":
        out = f"scan_{match.group(1)}_out{match.group(2) or ''}"
        if ports.get(out) != "output":
            fail(f"{name} has no matching {out}")
        pairs.append((name, out))
if not pairs:
    fail("the netlist has no scan ports")
scan_flops = {instance for instance, (cell, pins) in cells.items() if "SCD" in directions[cell]}
flops = {instance for instance, (cell, pins) in cells.items() if "CLK" in directions[cell] and "Q" in directions[cell] and cell.startswith("sg13g2_")}

logged = {}
if args.log:
    log_text = Path(args.log).read_text()
    for scan_in, scan_out, count in re.findall(r"chain (\S+) to (\S+): (\d+) registers", log_text):
        logged[scan_in] = int(count)
    if not logged:
        fail(f"no chain lines in {args.log}")

chains = []
errors = []
on_chain = set()
print(f"scan_shift: {netlist_path}")
print(f"{'chain':<16} {'clock':<9} {'length':>6}  trace")
for scan_in, scan_out in pairs:
    members, inverted, problem = trace(netlist, scan_in, scan_out)
    on_chain.update(members)
    clocks = set()
    for instance in members:
        origin, _ = netlist.source(cells[instance][1].get("CLK", ""))
        clocks.add(origin[1] if origin and origin[0] == "port" else "unknown")
    enables = [instance for instance in members
               if netlist.source(cells[instance][1].get("SCE", "")) != (("port", "scan_en"), False)]
    clock = next(iter(clocks)) if len(clocks) == 1 else "mixed"
    notes = []
    if problem:
        notes.append(f"broken: {problem}")
    if clock in ("mixed", "unknown"):
        notes.append(f"clocks {', '.join(sorted(clocks))}")
    if enables:
        notes.append(f"{len(enables)} scan enables not from scan_en, first {enables[0]}")
    if scan_in in logged and logged[scan_in] != len(members):
        notes.append(f"flow log gives {logged[scan_in]} registers")
    print(f"{scan_in:<16} {clock:<9} {len(members):>6}  {'; '.join(notes) or 'ok'}")
    errors += [f"{scan_in}: {note}" for note in notes]
    chains.append((scan_in, scan_out, clock, len(members), inverted))

unchained = sorted(flops - on_chain)
print(f"registers: {len(flops)}, scan registers {len(scan_flops)}, on a chain {len(on_chain)}")
if unchained:
    errors.append(f"{len(unchained)} registers on no chain, first {unchained[0]}")

# shift simulation, one clock at a time
image = work / "scan_shift.vvp"
command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", str(image),
           str(here / "scan_shift_tb.sv"), str(kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str(cells_path),
           str(gate), *map(str, models), str(netlist_path)]
result = run(command, args.timeout, work / "compile.log")
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
    fail(f"iverilog exited {result.returncode}, see {work / 'compile.log'}")

print(f"{'chain':<16} {'clock':<9} {'compared':>8} {'mismatches':>10}")
for clock in sorted({chain[2] for chain in chains if chain[2].startswith("clk_")}):
    members = [chain for chain in chains if chain[2] == clock]
    cycles = max(chain[3] for chain in members) + COMPARED
    result = run(["vvp", "-n", str(image), f"+clock={clock}", f"+cycles={cycles}"], args.timeout, work / f"{clock}.log")
    rows = re.findall(r"^shift (\d+) in=([01xz]{10}) out=([01xz]{10})$", result.stdout, flags=re.M)
    lines = (result.stdout + result.stderr).splitlines()
    unparsed = [line for line in lines if not re.match(r"shift |.*\$finish called at ", line)]
    if result.returncode != 0 or unparsed or len(rows) != cycles or "shift done" not in lines:
        print("\n".join(unparsed[:10]))
        fail(f"shift simulation of {clock} did not complete, see {work / (clock + '.log')}")
    for scan_in, scan_out, _, length, inverted in members:
        bit_in = SCAN_BITS.index(scan_in.replace("_in", "_{}"))
        bit_out = SCAN_BITS.index(scan_out.replace("_out", "_{}"))
        mismatches = 0
        first = None
        for cycle in range(length, cycles):
            sent = rows[cycle - length][1][bit_in]
            expected = {"0": "1", "1": "0"}[sent] if inverted else sent
            if rows[cycle][2][bit_out] != expected:
                mismatches += 1
                first = first if first is not None else cycle
        print(f"{scan_in:<16} {clock:<9} {cycles - length:>8} {mismatches:>10}")
        if mismatches:
            errors.append(f"{scan_in}: {mismatches} of {cycles - length} bits wrong at {scan_out}, first at shift {first}")

for chain in chains:
    if not chain[2].startswith("clk_"):
        errors.append(f"{chain[0]}: not simulated, no single clock")
for error in errors:
    print(f"error: {error}")
if errors:
    fail(f"{len(errors)} errors")
print(f"scan_shift: PASS, {len(chains)} chains shift at 40 ns with test_mode=1 and scan_en=1")
