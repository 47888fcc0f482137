#!/usr/bin/env python3
import argparse
import json
import os
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.chdir(root)

parser = argparse.ArgumentParser(description="Write the design file of a patched copy of the sources.")
parser.add_argument("--copy", required=True, help="folder of the copy, from the repository root")
parser.add_argument("--folders", nargs="+", required=True, help="folders that were copied")
parser.add_argument("--bench", required=True, help="run list of the copy's bench, used when the file exists")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

MAX_RUNS = 12


def fail(message):
    sys.exit(f"source.py: {message}")


def place(path):
    if path.split("/")[0] in arguments.folders:
        path = os.path.join(arguments.copy, path)
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    return path


with open("design.json") as handle:
    design = json.load(handle)

# sources into the copy
bench = design["bench"]
design["files"] = [place(path) for path in design["files"]]
design["inc"] = [place(path) for path in design["inc"]]
design["spec"] = place(design["spec"])
design["model"] = place(design["model"])
bench["files"] = [place(path) for path in bench["files"]]
bench["inc"] = [place(path) for path in bench["inc"]]
bench["data"] = [place(path) for path in bench["data"]]
design["flow"]["config"] = place(design["flow"]["config"])
design["flow"]["sdc"] = [place(path) for path in design["flow"]["sdc"]]

# run list of the copy's bench
if os.path.exists(arguments.bench):
    with open(arguments.bench) as handle:
        try:
            runs = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{arguments.bench}: {error}")
    if not isinstance(runs, dict) or set(runs) != {"plusargs"}:
        fail(f"{arguments.bench} must hold only a plusargs list")
    plusargs = runs["plusargs"]
    if not isinstance(plusargs, list) or not all(isinstance(run, str) and run.strip() for run in plusargs):
        fail(f"{arguments.bench}: plusargs must be a list of non-empty strings")
    bench["plusargs"] = plusargs

if not 1 <= len(bench["plusargs"]) <= MAX_RUNS:
    fail(f"the bench has {len(bench['plusargs'])} runs, 1 to {MAX_RUNS} are allowed")

os.makedirs(os.path.dirname(arguments.out), exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write(json.dumps(design, indent=2) + "\n")
print(f"source.py: wrote {arguments.out}")
