#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

root = Path(__file__).resolve().parents[2]
here = Path(__file__).resolve().parent


def fail(message):
    print(f"xprop_reset: FAIL: {message}")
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


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(root / "design.json"))
parser.add_argument("--netlist", help="gate-level netlist of eqrx instead of the RTL")
parser.add_argument("--work", default=str(root / "build/checks/xprop_reset"))
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

design_path = Path(args.design).resolve()
if not design_path.is_file():
    fail(f"no design description at {design_path}")
design = json.loads(design_path.read_text())
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit = Path(pdk) / "ihp-sg13g2/libs.ref"
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# RTL is elaborated by the same front end as synthesis, because Icarus
# rejects some of its SystemVerilog (enum-typed conditional expressions).
# The result keeps every register and its reset, without optimization.
sram = kit / "sg13g2_sram"
if args.netlist:
    netlist = Path(args.netlist)
    label = f"netlist {netlist}"
else:
    files = [design_path.parent / name for name in design["files"]]
    for source in files:
        if not source.is_file():
            fail(f"missing {source}")
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += [sram / f"lib/{macro}_typ_1p20V_25C.lib" for macro in design["macros"]]
    netlist = work / f"{design['top']}_rtl.v"
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang --top {design['top']} " + " ".join(map(str, files)),
               f"hierarchy -top {design['top']}", "proc", "bwmuxmap", f"write_verilog -noattr {netlist}"]
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    result = run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(work / "elaborate.ys")], args.timeout, work / "yosys.log")
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
        fail(f"yosys exited {result.returncode}, see {work / 'elaborate.log'}")
    label = f"RTL of {design['top']} ({len(files)} files), elaborated by yosys read_slang"

# Cell models are the kit's, with the own clock gate and a 0.1 ns
# clock-to-output delay on every flip-flop. Without that delay a register
# whose clock passes several more buffers than its neighbour's captures the
# neighbour's new value in a zero-delay simulation.
cells = kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
if not cells.is_file():
    fail(f"missing {cells}")
text = cells.read_text()
text, count = re.subn(r"module sg13g2_slgcp_1\b.*?endmodule", "", text, flags=re.S)
if count != 1:
    fail("sg13g2_slgcp_1 not found in the kit's cell models")
text, count = re.subn(r"^(\s*)(ihp_dff\w*)\s*\(", r"\1\2 #0.1 (", text, flags=re.M)
if count == 0:
    fail("no flip-flop primitives found in the kit's cell models")
(work / "cells.v").write_text(text)
sources = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", work / "cells.v", root / "scripts/checks/sg13g2_slgcp_1.v"]
sources += [sram / f"verilog/{macro}.v" for macro in design["macros"]]
sources += [sram / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", netlist]
for source in sources:
    if not source.is_file():
        fail(f"missing {source}")

# periods
periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
parameters = []
for port, name in (("clk_core", "CORE_PERIOD"), ("clk_afe", "AFE_PERIOD"), ("clk_reg", "REG_PERIOD")):
    if port not in periods:
        fail(f"design description gives no period for {port}")
    parameters += [f"-Pxprop_reset_tb.{name}={periods[port]}"]

# compile and run
image = work / "xprop_reset.vvp"
command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "xprop_reset_tb", "-o", str(image)]
command += parameters + [str(here / "xprop_reset_tb.sv")] + [str(source) for source in sources]
result = run(command, args.timeout, work / "compile.log")
if result.returncode != 0:
    print("\n".join((result.stdout + result.stderr).splitlines()[-20:]))
    fail(f"iverilog exited {result.returncode}, see {work / 'compile.log'}")

result = run(["vvp", "-n", str(image)], args.timeout, work / "sim.log")
lines = (result.stdout + result.stderr).splitlines()

# results
known = re.compile(r"violation: |phase \S+: |samples: |xprop result: |.*\$finish called at ")
unparsed = [line for line in lines if not known.match(line)]
phases = [line for line in lines if line.startswith("phase ")]
summary = [int(match.group(1)) for line in lines if (match := re.match(r"xprop result: (\d+) violations", line))]

print(f"xprop_reset: {label}")
print("clocks: " + ", ".join(f"{port} {period} ns" for port, period in periods.items()))
for line in lines:
    if line.startswith(("phase ", "samples: ")):
        print(line)

# per output: count, first sample and the phases it was seen in
found = {}
for line in lines:
    match = re.match(r"violation: (\S+) ns phase (\S+) (\w+) = ", line)
    if match:
        time, phase, name = match.groups()
        entry = found.setdefault(name, {"count": 0, "first": time, "phases": []})
        entry["count"] += 1
        if phase not in entry["phases"]:
            entry["phases"].append(phase)
for name, entry in found.items():
    print(f"X or Z on {name}: {entry['count']} samples, first at {entry['first']} ns, in {', '.join(entry['phases'])}")

if result.returncode != 0:
    fail(f"vvp exited {result.returncode}")
if unparsed:
    print("\n".join(unparsed[:20]))
    fail(f"{len(unparsed)} unexpected lines in the simulation output")
if len(phases) != 5 or len(summary) != 1:
    fail(f"simulation ended early ({len(phases)} of 5 reset phases)")
if summary[0]:
    fail(f"{summary[0]} X or Z samples on the outputs")
print("xprop_reset: PASS, no X or Z on the control outputs after any reset")
