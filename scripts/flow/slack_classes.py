#!/usr/bin/env python3
"""Counts the endpoints of a table from scripts/flow/slack_paths.tcl by unit
and by path class, with the worst slack of each."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("table")
arguments = parser.parse_args()

# first match wins; startpoint and endpoint are matched as "start -> end"
CLASSES = [
    ("crossings", None),
    ("MAC port", r"(^mac_|-> mac_)"),
    ("register port", r"(^reg_|-> reg_)"),
    ("AFE port", r"(^afe_|-> afe_)"),
    ("SRAM reads", r"^u_(capture|survivor)/u_bank\d/[^ ]*/A_CLK "),
    ("SRAM inputs", r"-> u_(capture|survivor)/u_bank\d/"),
    ("equalizer update", r"-> u_equalizer/[^ ]*(step_|product_a|product_b|delta|w_i|w_q|eps|broadcast|norm)"),
    ("equalizer filter", r"-> u_equalizer/"),
    ("carrier loop", r"-> u_carrier_loop/"),
    ("survivor read and traceback select", r"-> u_(traceback|survivor)/"),
    ("ACS", r"-> u_viterbi/"),
    ("preamble sums", r"-> u_preamble_detect/"),
    ("capture ring control", r"-> u_capture/"),
    ("receive sequencers", r"-> u_rx_(front|back)/"),
]


def fail(message):
    sys.exit(f"slack_classes.py: {message}")


rows = []
limit = None
with open(arguments.table) as handle:
    for line in handle:
        if line.startswith("#"):
            match = re.search(r"below (\S+) ns", line)
            limit = match[1] if match else limit
            continue
        if line.startswith("slack\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line: {line.strip()}")
        rows.append((float(fields[0]), fields[1], fields[2], fields[3], fields[4]))


def path_class(start, end, start_clock, end_clock):
    for name, pattern in CLASSES:
        if pattern is None:
            if start_clock != end_clock and "-" not in (start_clock, end_clock):
                return name
        elif re.search(pattern, f"{start} -> {end}"):
            return name
    return "other"


def unit(end):
    match = re.match(r"(u_[a-z_]+)/", end)
    return match[1] if match else "top"


def summary(title, key, names=()):
    groups = {name: [0, 0, float("inf"), 0.0] for name in names}
    for slack, start, end, start_clock, end_clock in rows:
        group = groups.setdefault(key(start, end, start_clock, end_clock), [0, 0, float("inf"), 0.0])
        group[0] += 1
        group[1] += slack < 0
        group[2] = min(group[2], slack)
        group[3] += min(slack, 0.0)
    print(f"{title}\tendpoints\tfailing\tworst_ns\tnegative_sum_ns")
    for name, (count, failing, worst, total) in sorted(groups.items(), key=lambda item: item[1][2]):
        worst_text = f"{worst:.3f}" if count else f"above {limit}"
        print(f"{name}\t{count}\t{failing}\t{worst_text}\t{total:.1f}")
    print()


if limit is None:
    fail(f"{arguments.table}: no slack limit in its header")
print(f"{len(rows)} endpoints below {limit} ns in {arguments.table}\n")
summary("unit", lambda start, end, *_: unit(end))
summary("class", path_class, [name for name, _ in CLASSES] + ["other"])
