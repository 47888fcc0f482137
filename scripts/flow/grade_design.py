#!/usr/bin/env python3
"""Writes the design file of the 150 MHz grade, designs/eqrx_150.json, from
design.json and the grade's clock periods in constraints/grades.tcl. With
--check it compares the committed file with what it would write."""
import argparse
import json
import os
import subprocess
import sys

root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--grade", default="150")
parser.add_argument("--design", default=os.path.join(root, "design.json"))
parser.add_argument("--grades", default=os.path.join(root, "constraints/grades.tcl"))
parser.add_argument("--out", default=os.path.join(root, "designs/eqrx_150.json"))
parser.add_argument("--check", action="store_true", help="fail when --out differs from what would be written")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"grade_design.py: {message}")


script = f'source {{{arguments.grades}}}; puts [dict get $grade_periods {arguments.grade}]'
result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
if result.returncode != 0:
    fail(f"{arguments.grades}: {result.stderr.strip()}")
words = result.stdout.split()
if len(words) % 2:
    fail(f"{arguments.grades}: grade {arguments.grade} is not a list of clocks and periods")
periods = {words[k]: float(words[k + 1]) for k in range(0, len(words), 2)}

with open(arguments.design) as handle:
    design = json.load(handle)

for clock in design["clocks"]:
    if clock["port"] not in periods:
        fail(f"grade {arguments.grade} has no period for {clock['port']}")
    clock["period_ns"] = periods.pop(clock["port"])
    clock["target_ns"] = clock["period_ns"]
if periods:
    fail(f"grade {arguments.grade} names clocks that the design lacks: {' '.join(periods)}")
design["flow"]["sdc"] = [f"constraints/func/eqrx_{arguments.grade}.sdc"]

text = json.dumps(design, indent=2) + "\n"
if arguments.check:
    try:
        with open(arguments.out) as handle:
            committed = handle.read()
    except OSError as error:
        fail(f"{arguments.out}: {error.strerror}")
    if committed != text:
        fail(f"{arguments.out} differs from design.json at the grade's periods; run scripts/flow/grade_design.py")
    print(f"grade_design.py: {os.path.relpath(arguments.out, root)} is current")
else:
    with open(arguments.out, "w") as handle:
        handle.write(text)
