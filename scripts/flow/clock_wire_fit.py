"""Wire corrections of the clock trees' placement estimate, by class of net.

flow/clock_balance.tcl balances the clock trees on the placement estimate
of flow/setrc.tcl, which misses what routing does to clock nets: the trunk's
rule doubles its spacing, so it carries less capacitance than the estimate
gives it, and the vias from the cell pins up to the routed layers put more
resistance at every pin than the estimate's one cut. This script times the
clock tree nets of one layout twice with scripts/flow/clock_wire_nets.tcl,
on the clock tree stage's database with the placement estimate and on the
routed database with sign-off's extraction, and writes one row a class of
net (flow/clock_wire.tcl names the classes): the routed length over the
estimate's Steiner length, the wire resistance and capacitance per routed
micron, and the via resistance per pin. The check command times a layout's
clock sinks on the estimate with and without a table and on its extraction,
and compares the three by branch of clk_core.
"""

import argparse
import collections
import concurrent.futures
import csv
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(Path(__file__).resolve().parent))
from fit_rc import CUTS  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
COLUMNS = ["kind", "rule", "region", "nets", "length_factor", "res_ohm_um", "cap_ff_um", "pin_ohm"]
BRANCHES = ["west", "equalizer", "carrier", "capture", "north", "decoder", "south", "port"]


def fail(message):
    sys.exit(f"clock_wire_fit: {message}")


def session(name, work, odb, spef=None, table=None, timeout=1800):
    nets = work / f"{name}_nets.tsv"
    sinks = work / f"{name}_sinks.tsv"
    env = dict(os.environ, ODB=str(odb), NETS=str(nets), SINKS=str(sinks))
    env.pop("SPEF", None)
    env.pop("TABLE", None)
    if spef:
        env["SPEF"] = str(spef)
    if table:
        env["TABLE"] = str(table)
    log = work / f"{name}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
               str(ROOT / "scripts/flow/clock_wire_nets.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"{name}: no result after {timeout} s, see {log}")
    text = log.read_text()
    if result.returncode != 0 or "clock nets written" not in text or "Error" in text:
        fail(f"{name}: the session failed (exit {result.returncode}), see {log}")
    return read(nets, "net"), read(sinks, "sink")


def read(path, key):
    rows = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows[row[key]] = row
    if not rows:
        fail(f"{path}: no rows")
    return rows


def number(row, field):
    try:
        return float(row[field])
    except (TypeError, ValueError):
        fail(f"{row.get('net', row.get('sink'))}: {field} is '{row[field]}', not a number")


# two sessions of four threads at a time
def run_sessions(jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {key: pool.submit(session, *args) for key, args in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def fit(estimate, extraction):
    classes = collections.defaultdict(list)
    missing = sorted(set(estimate) ^ set(extraction))
    if missing:
        fail(f"{len(missing)} clock nets are in one database only, the first {missing[0]}")
    for name, row in estimate.items():
        routed = extraction[name]
        key = (row["kind"], row["rule"], row["region"])
        if key[:2] != (routed["kind"], routed["rule"]):
            fail(f"{name} is {key[0]} {key[1]} on the clock tree stage and {routed['kind']} {routed['rule']} when routed")
        if routed["Metal1"] == "-":
            fail(f"{name} is not routed")
        classes[key].append((row, routed))

    rows = []
    notes = []
    for key, nets in sorted(classes.items()):
        steiner = sum(number(row, "steiner_um") for row, _ in nets)
        routed = sum(sum(number(ext, layer) for layer in LAYERS) for _, ext in nets)
        if steiner <= 0 or routed <= 0:
            fail(f"class {' '.join(key)}: no wire to fit")
        pins = sum(number(row, "loads") + 1 for row, _ in nets)
        vias = sum(sum(number(ext, cut) * ohms for cut, ohms in CUTS.items() if cut in ext) for _, ext in nets)
        res = sum(number(ext, "res_ohm") for _, ext in nets) - vias
        cap = sum(number(ext, "cap_ff") for _, ext in nets)
        factor = routed / steiner
        rows.append([*key, str(len(nets)), f"{factor:.4f}", f"{res / routed:.4f}", f"{cap / routed:.4f}",
                     f"{vias / pins:.2f}"])
        layers = " ".join(f"{layer} {100 * sum(number(ext, layer) for _, ext in nets) / routed:.0f}%"
                          for layer in LAYERS)
        before = [abs(number(row, "cap_ff") / number(ext, "cap_ff") - 1) for row, ext in nets if number(ext, "cap_ff") > 0]
        after = [abs(number(row, "steiner_um") * factor * cap / routed / number(ext, "cap_ff") - 1)
                 for row, ext in nets if number(ext, "cap_ff") > 0]
        notes.append(f"{' '.join(key)}: {routed:.0f} um routed, {layers}; wire capacitance per net off by "
                     f"{100 * statistics.median(before):.1f}% (median) on the estimate, "
                     f"{100 * statistics.median(after):.1f}% corrected")
    return rows, notes


def command_fit(args):
    if args.nets:
        for path in args.nets:
            if not path.exists():
                fail(f"missing {path}")
        estimate, extraction = (read(path, "net") for path in args.nets)
    else:
        for name in ("cts", "routed", "spef", "work"):
            if getattr(args, name) is None:
                fail(f"--{name} is needed without --nets")
        for path in (args.cts, args.routed, args.spef):
            if not path.exists():
                fail(f"missing {path}")
        args.work.mkdir(parents=True, exist_ok=True)
        results = run_sessions({
            "estimate": ("estimate", args.work, args.cts),
            "extraction": ("extraction", args.work, args.routed, args.spef),
        })
        estimate, extraction = results["estimate"][0], results["extraction"][0]
    rows, notes = fit(estimate, extraction)
    lines = [
        f"# generated by scripts/flow/clock_wire_fit.py from {args.source}",
        "# by class of clock net: routed over Steiner length, wire resistance (ohm) and capacitance (fF) per routed um"
        " at slow, via resistance per pin (ohm)",
    ]
    lines += [f"# {note}" for note in notes]
    lines.append("\t".join(COLUMNS))
    lines += ["\t".join(row) for row in rows]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def spread(values):
    return max(values) - min(values)


def compare(name, sinks):
    estimate, corrected, extraction = sinks
    missing = sorted(set(estimate) ^ set(extraction))
    if missing:
        fail(f"{name}: {len(missing)} sinks are in one database only, the first {missing[0]}")
    lines = [f"{name}: clk_core registers, extraction less estimate (ns)",
             f"{'branch':10s} {'registers':>9s}  {'estimate: mean':>14s} {'range':>15s}  {'corrected: mean':>15s} {'range':>15s}"]
    means = {"estimate": [], "corrected": []}
    groups = collections.defaultdict(list)
    for sink, row in extraction.items():
        if row["clock"] == "clk_core" and not sink.endswith("/A_CLK"):
            groups[row["branch"]].append(sink)
    for branch in [known for known in BRANCHES if known in groups] + sorted(set(groups) - set(BRANCHES)):
        cells = [branch, str(len(groups[branch]))]
        for label, table in (("estimate", estimate), ("corrected", corrected)):
            offsets = [number(extraction[sink], "arrival_ns") - number(table[sink], "arrival_ns") for sink in groups[branch]]
            means[label].append(statistics.mean(offsets))
            cells += [f"{statistics.mean(offsets):+.3f}", f"{min(offsets):+.3f} to {max(offsets):+.3f}"]
        lines.append(f"{cells[0]:10s} {cells[1]:>9s}  {cells[2]:>14s} {cells[3]:>15s}  {cells[4]:>15s} {cells[5]:>15s}")
    lines.append(f"branch means range over {spread(means['estimate']):.3f} ns on the estimate, "
                 f"{spread(means['corrected']):.3f} ns corrected")
    registers = [sink for branch in groups.values() for sink in branch]
    for label, table in (("estimate", estimate), ("corrected estimate", corrected), ("extraction", extraction)):
        values = [number(table[sink], "arrival_ns") for sink in registers]
        lines.append(f"clk_core at slow on the {label}: {min(values):.3f} to {max(values):.3f} ns, spread {spread(values):.3f} ns")
    return lines


def stage_errors(name, nets):
    estimate, corrected, extraction = nets
    classes = collections.defaultdict(lambda: collections.defaultdict(list))
    for net, row in extraction.items():
        if net not in estimate or row["input_ns"] == "-":
            continue
        for label, table in (("estimate", estimate), ("corrected", corrected)):
            cell = (number(row, "output_ns") - number(row, "input_ns")) - \
                (number(table[net], "output_ns") - number(table[net], "input_ns"))
            wire = number(row, "wire_max_ns") - number(table[net], "wire_max_ns")
            classes[(row["kind"], row["rule"], row["region"])][label].append((cell, wire))
    lines = [f"{name}: stage delay, extraction less estimate, mean by class (ps): cell and wire to the latest load"]
    for key, values in sorted(classes.items()):
        cells = []
        for label in ("estimate", "corrected"):
            cell = 1000 * statistics.mean(value[0] for value in values[label])
            wire = 1000 * statistics.mean(value[1] for value in values[label])
            cells.append(f"{label} {cell:+.2f} {wire:+.2f}")
        lines.append(f"  {' '.join(key)} ({len(values['estimate'])} nets): " + ", ".join(cells))
    return lines


def command_check(args):
    for path in [args.table] + [Path(field) for layout in args.layout for field in layout[1:]]:
        if not path.exists():
            fail(f"missing {path}")
    jobs = {}
    for name, cts, routed, spef in args.layout:
        work = args.work / name
        work.mkdir(parents=True, exist_ok=True)
        jobs[(name, "estimate")] = ("estimate", work, Path(cts))
        jobs[(name, "corrected")] = ("corrected", work, Path(cts), None, args.table)
        jobs[(name, "extraction")] = ("extraction", work, Path(routed), Path(spef))
    results = run_sessions(jobs)
    lines = []
    for name, *_ in args.layout:
        parts = [results[(name, label)] for label in ("estimate", "corrected", "extraction")]
        lines += compare(name, [part[1] for part in parts])
        lines += stage_errors(name, [part[0] for part in parts])
        lines.append("")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fitting = commands.add_parser("fit", help="fit the table on one layout")
    fitting.add_argument("--cts", type=Path, help="clock tree stage's database (4_1_cts.odb)")
    fitting.add_argument("--routed", type=Path, help="routed database (6_final.odb)")
    fitting.add_argument("--spef", type=Path, help="sign-off's slow extraction of the routed database")
    fitting.add_argument("--work", type=Path, help="folder for the sessions' files")
    fitting.add_argument("--nets", type=Path, nargs=2, metavar=("ESTIMATE", "EXTRACTION"),
                         help="net files that clock_wire_nets.tcl wrote, instead of the databases")
    fitting.add_argument("--source", required=True, help="what the layout is")
    fitting.add_argument("--out", type=Path, required=True)
    checking = commands.add_parser("check", help="compare arrivals by branch with and without a table")
    checking.add_argument("--table", type=Path, required=True)
    checking.add_argument("--layout", nargs=4, action="append", required=True, metavar=("NAME", "CTS", "ROUTED", "SPEF"))
    checking.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "fit":
        command_fit(args)
    else:
        command_check(args)


if __name__ == "__main__":
    main()
