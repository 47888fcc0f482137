#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

root = Path(__file__).resolve().parents[2]


def fail(message):
    print(f"assertions: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(root / "design.json"))
parser.add_argument("--work", default=str(root / "build/checks/assertions"))
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

design_path = Path(args.design).resolve()
if not design_path.is_file():
    fail(f"no design description at {design_path}")
design = json.loads(design_path.read_text())
base = design_path.parent
bench = design.get("bench")
if not bench or not bench.get("plusargs"):
    fail(f"{design_path} names no bench runs")

work = Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# SRAM models are the kit's functional views, and the clock gate is the
# behavioural model that the reset check uses.
pdk = os.environ.get("PDK_ROOT")
flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
if not pdk:
    fail("PDK_ROOT is not set")
views = [Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", Path(flow) / "platforms/ihp-sg13g2/verilog"]
models = [root / "scripts/checks/sg13g2_slgcp_1.v"]
for macro in design.get("macros") or []:
    found = [folder / f"{macro}.v" for folder in views if (folder / f"{macro}.v").is_file()]
    if not found:
        fail(f"no functional view of {macro}")
    models.append(found[0])
if design.get("macros"):
    core = views[0] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    if not core.is_file():
        fail(f"missing {core}")
    models.append(core)

# every run of the bench, with assertions on
sources = [str(path) for path in models] + [str(base / name) for name in design["files"] + bench["files"]]
includes = [f"-I{base / name}" for name in design.get("inc", []) + bench.get("inc", [])]
command = ["verilator", "--binary", "--timing", "--assert", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
           "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(args.jobs),
           "-I" + str(base / "rtl"), *includes, *sources]
try:
    built = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except FileNotFoundError:
    fail("verilator not found")
except subprocess.TimeoutExpired:
    fail(f"the bench build timed out after {args.timeout} s")
(work / "build.log").write_text(built.stdout + built.stderr)
if built.returncode != 0:
    fail(f"the bench did not build, see {work / 'build.log'}")

period = design["clocks"][0]["period_ns"]


def play(plusargs):
    name = re.sub(r"[^A-Za-z0-9=]+", "_", plusargs.replace("+", "").strip())
    log = work / f"run.{name}.log"
    line = [str(work / "obj" / "bench"), *plusargs.split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(line, capture_output=True, text=True, timeout=args.timeout, cwd=base)
    except subprocess.TimeoutExpired:
        return plusargs, f"timed out after {args.timeout} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    # Verilator's own report follows $finish, each line starting with "- "
    lines = [entry for entry in text.splitlines() if entry.strip() and not entry.startswith("- ")]
    if "Assertion failed" in text or "%Error" in text:
        first = next(entry for entry in lines if "Assertion failed" in entry or "%Error" in entry)
        return plusargs, first.strip()
    if result.returncode != 0:
        return plusargs, f"exit {result.returncode}"
    if "BENCH FAIL" in text or not lines or lines[-1].strip() != "BENCH PASS":
        return plusargs, "no BENCH PASS"
    return plusargs, None


with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(pool.map(play, bench["plusargs"]))

failures = [(plusargs, reason) for plusargs, reason in outcomes if reason]
for plusargs, reason in outcomes:
    print(f"assertions: {plusargs}: {reason or 'pass'}")
if failures:
    fail(f"{len(failures)} of {len(outcomes)} runs, first: {failures[0][0]}: {failures[0][1]}")
print(f"assertions: PASS, {len(outcomes)} runs with the RTL's assertions evaluated")
