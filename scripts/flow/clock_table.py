import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk_core", "clk_afe", "clk_reg")
GROUPS = {
    "tree": "Clock tree cells",
    "gate": "Clock gates",
    "register": "Registers",
    "combinational": "Combinational",
    "hold": "Hold delay cells",
    "sram": "SRAMs",
    "physical": "Fill, decap and antenna",
    "spare": "Spare cells with open outputs",
}
ROLES = ("clock_trunk", "clock_branch", "clock_leaf", "clock_pad")
FIELDS = {
    "session": 3, "unclocked": 4, "insertion": 9, "ports": 6, "net": 6, "tree": 9, "sink": 6,
    "cell": 5, "load": 5, "power": 7, "activity": 3, "end": 1,
}


def fail(message):
    sys.exit(f"clock_table: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def run_session(corner, args, work):
    table = work / f"{corner}.tsv"
    env = dict(os.environ, ODB=str(args.odb), CORNER=corner, TABLE=str(table))
    spef = getattr(args, f"spef_{corner}")
    if spef:
        env["SPEF"] = str(spef)
    else:
        env.pop("SPEF", None)
        env["PARASITICS"] = args.parasitics
    if corner == "typ":
        env["NETWORK"] = "1"
        if args.activity:
            env["ACTIVITY"] = str(args.activity)
    log = work / f"{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", str(ROOT / "scripts/flow/clock_report.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{corner}: openroad took more than {args.timeout} s, see {log}")
    if result.returncode != 0 or not table.exists():
        fail(f"{corner}: openroad failed (exit {result.returncode}), see {log}")

    records = collections.defaultdict(list)
    for count, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            fail(f"{table}:{count}: unparsed line '{line[:120]}'")
        records[fields[0]].append(fields[1:])
    if records["end"] != [[]]:
        fail(f"{table}: the session did not finish, see {log}")
    return records


def signoff_power(path, kinds):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    power = {}
    for count, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{count}: unparsed line '{line[:120]}'")
        power[fields[0]] = (fields[1], number(fields[5], f"{path}:{count}"))
    return check_power(power, kinds, path)


def check_power(power, kinds, source):
    missing = [name for name in kinds if name not in power]
    unknown = [name for name in power if name not in kinds]
    if missing or unknown:
        fail(f"{source} does not match the database: {len(missing)} instances without power (first "
             f"{missing[:1]}), {len(unknown)} unknown instances (first {unknown[:1]})")
    for name, (cell, _) in power.items():
        if cell != kinds[name][0]:
            fail(f"{source}: {name} is {cell} there and {kinds[name][0]} in the database")
    return {name: value for name, (_, value) in power.items()}


def milliwatts(value):
    text = f"{1e3 * value:.3f}"
    return "0.000" if text == "-0.000" else text


def rst_table(header, rows):
    rows = [[text if text else "-" for text in row] for row in rows]
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def masters_text(counter):
    return ", ".join(f"{name.removeprefix('sg13g2_')} {count}" for name, count in
                     sorted(counter.items(), key=lambda item: (-item[1], item[0])))


def lengths_text(sources):
    kinds = set(sources) - {"none"}
    if not kinds:
        return "none"
    return kinds.pop() if len(kinds) == 1 else "mixed"


def power_section(kinds, signoff, estimate, annotated, args, parasitics):
    lines = heading("Power on the workload", "-")
    header = ["Group", "Cells", "Area (um2)"]
    sources = []
    if signoff is not None:
        header += ["Sign-off (mW)", "Share"]
        sources.append(signoff)
    if estimate is not None:
        header += ["Estimate (mW)", "Share"]
        sources.append(estimate)
    totals = [sum(source.values()) for source in sources]
    rows = []
    for group, label in list(GROUPS.items()) + [(("tree", "gate"), "Clock network (tree and gates)"), (None, "Total")]:
        members = [name for name, (_, kind, _) in kinds.items() if group is None or kind == group or
                   (isinstance(group, tuple) and kind in group)]
        row = [label, f"{len(members):,}", f"{sum(kinds[name][2] for name in members):,.0f}"]
        for source, total in zip(sources, totals):
            value = sum(source[name] for name in members)
            row += [milliwatts(value), f"{100 * value / total:.1f}%".replace("-0.0", "0.0")]
        rows.append(row)
    lines += rst_table(header, rows)

    if signoff is not None:
        lines.append(f"Sign-off's figures are the rows of ``{args.power}``, grouped by the kinds of the database's cells.")
        if args.signoff_report:
            figures = json.loads(Path(args.signoff_report).read_text()).get("figures", {})
            if "power_mw" not in figures or "clock_power_mw" not in figures:
                fail(f"{args.signoff_report}: no power_mw or clock_power_mw")
            clock = sum(signoff[name] for name, (_, kind, _) in kinds.items() if kind in ("tree", "gate"))
            lines.append(f"Its report gives {figures['power_mw']:.3f} mW in all and {figures['clock_power_mw']:.3f} mW "
                         f"for the clock network, against {1e3 * totals[0]:.3f} and {1e3 * clock:.3f} mW here.")
    if estimate is not None:
        pins = sum(annotated.values())
        others = ", ".join(f"{count:,} {origin}" for origin, count in sorted(annotated.items()) if origin != "user")
        lines.append(f"The estimate is OpenROAD's at typical on the "
                     f"{'typical SPEF' if parasitics['typ'] == 'SPEF' else parasitics['typ']}, with ``{args.activity}`` "
                     f"annotated. Of the {pins:,} pins, {annotated.get('user', 0):,} "
                     f"({100 * annotated.get('user', 0) / pins:.1f}%) take the annotated activity and the others "
                     f"have it from the tool ({others or 'none'}).")
    return lines + [""]


def tree_sections(typ, power):
    lines = []
    cells = collections.defaultdict(list)
    for clock, level, role, name, master, area, length, source in typ["tree"]:
        cells[clock].append((int(level), role, name, master, number(area, name), number(length, name), source))
    sinks = collections.defaultdict(collections.Counter)
    for clock, level, driver, kind, pin in typ["sink"]:
        sinks[clock, int(level), driver][kind] += 1
    ports = {clock: (port, number(length, port), source) for clock, _, port, length, source in typ["net"]}
    if sorted(ports) != sorted(CLOCKS):
        fail(f"the clock ports found are {sorted(ports)}")

    def sinks_text(counter):
        names = {"register": "reg", "sram": "SRAM", "other": "other"}
        return ", ".join(f"{counter[kind]:,} {label}" for kind, label in names.items() if counter[kind])

    for clock in CLOCKS:
        lines += heading(f"Clock tree of {clock}", "-")
        port, length, source = ports[clock]
        rows = [["0", "port", "-", "-", "-", f"{length:,.0f}", source, sinks_text(sinks[clock, 0, "port"]), port]]
        levels = sorted({(level, role) for level, role, *_ in cells[clock]}, key=lambda key: (key[0], key[1] != "gate"))
        for level, role in levels:
            members = [cell for cell in cells[clock] if cell[0] == level and cell[1] == role]
            dummy = sum(1 for cell in members if cell[6] == "none")
            rows.append([str(level), "clock gate" if role == "gate" else "tree", f"{len(members):,}", f"{dummy:,}",
                         f"{sum(cell[4] for cell in members):,.0f}", f"{sum(cell[5] for cell in members):,.0f}",
                         lengths_text(cell[6] for cell in members),
                         sinks_text(sinks[clock, level, role]),
                         masters_text(collections.Counter(cell[3] for cell in members))])
        everything = cells[clock]
        total_sinks = sum((sinks[key] for key in sinks if key[0] == clock), collections.Counter())
        rows.append(["all", "", f"{len(everything):,}", f"{sum(1 for cell in everything if cell[6] == 'none'):,}",
                     f"{sum(cell[4] for cell in everything):,.0f}",
                     f"{length + sum(cell[5] for cell in everything):,.0f}",
                     lengths_text([source] + [cell[6] for cell in everything]),
                     sinks_text(total_sinks), masters_text(collections.Counter(cell[3] for cell in everything))])
        lines += rst_table(["Level", "Kind", "Cells", "Dummy loads", "Area (um2)", "Wire (um)", "Length",
                            "Sinks", "Masters (sg13g2\\_)"], rows)
    lines.append("Sinks are the register, SRAM and other pins on the nets a row's cells drive. Dummy loads drive no "
                 "net. Wire is the routed length of "
                 "the nets each level drives (routed), or a rectilinear spanning tree over their pins from placement "
                 "(placement).")
    lines.append("")

    lines += heading("Clock cells by role", "-")
    header = ["Clock", "Role", "Cells", "Levels", "Area (um2)", "Wire (um)"] + [f"{label} (mW)" for label in power]
    rows = []
    for clock in CLOCKS:
        groups = collections.defaultdict(list)
        for cell in cells[clock]:
            role = next((prefix for prefix in ROLES if cell[2].startswith(prefix)), "stock")
            if cell[1] == "gate":
                role = "clock gate"
            groups[role].append(cell)
        for role in ROLES + ("stock", "clock gate"):
            members = groups.get(role)
            if not members:
                continue
            levels = sorted({cell[0] for cell in members})
            span = str(levels[0]) if len(levels) == 1 else f"{levels[0]} to {levels[-1]}"
            rows.append([clock, role, f"{len(members):,}", span,
                         f"{sum(cell[4] for cell in members):,.0f}", f"{sum(cell[5] for cell in members):,.0f}"] +
                        [milliwatts(sum(values[cell[2]] for cell in members)) for values in power.values()])
    lines += rst_table(header, rows)
    return lines


def insertion_section(sessions, parasitics):
    lines = heading("Insertion delay and spread", "-")
    rows = []
    unclocked = collections.Counter()
    for clock in CLOCKS:
        for corner in CORNERS:
            records = sessions[corner]
            found = {kind: values for name, clock_name, kind, *values in records["insertion"]
                     if clock_name == clock and name == corner}
            ports = [values for name, clock_name, *values in records["ports"] if name == corner and clock_name == clock]
            if sorted(found) != ["register", "sram"] or len(ports) != 1:
                fail(f"{corner} {clock}: incomplete insertion records")
            count, low, mean, high, middle = found["register"]
            low, mean, high, middle = (number(value, f"{corner} {clock}") for value in (low, mean, high, middle))
            sram_count, sram_low, _, sram_high, _ = found["sram"]
            sram = "-" if sram_count == "0" else f"{number(sram_low, clock):.3f} to {number(sram_high, clock):.3f}"
            port_count, worst, pin = ports[0]
            rows.append([clock, corner, parasitics[corner], f"{int(count):,}", f"{low:.3f}", f"{mean:.3f}", f"{high:.3f}",
                         f"{high - low:.3f}", f"{middle:.3f}", sram_count, sram, port_count,
                         f"{number(worst, pin):+.3f}", f"``{pin}``" if pin else "-"])
            for _, clock_name, pin in records["unclocked"]:
                if clock_name == clock:
                    unclocked[clock, corner, pin.rsplit("/", 1)[-1]] += 1
    lines += rst_table(["Clock", "Corner", "Parasitics", "Registers", "Min (ns)", "Mean (ns)", "Max (ns)", "Spread (ns)",
                        "Mid mean (ns)", "SRAMs", "SRAM (ns)", "Port regs", "Farthest (ns)", "Farthest port register"], rows)
    lines.append("Arrivals are the late rise arrivals at the clock pins in functional mode, derated as the "
                 "constraints set, and the mid mean is the mean of the early and late arrivals' midpoints, which is "
                 "what sign-off reports. Port registers are measured from the registers' mean.")
    if unclocked:
        missing = collections.Counter()
        for (clock, corner, pin), count in unclocked.items():
            missing[clock, pin] = max(missing[clock, pin], count)
        lines.append("Left out for lack of an arrival: " +
                     ", ".join(f"{count} {pin} pins of {clock}" for (clock, pin), count in sorted(missing.items())) + ".")
    return lines + [""]


def hold_section(typ, kinds):
    holds = {name: (master, area) for name, (master, kind, area) in kinds.items() if kind == "hold"}
    edges = collections.defaultdict(list)
    for driver, kind, master, pin in typ["load"]:
        if kind not in ("hold", "repeater", "register", "sram", "gate", "port", "combinational", "tree", "none"):
            fail(f"hold load of {driver}: unknown kind {kind}")
        edges[driver].append((kind, master, pin))
    reached = {pin.rsplit("/", 1)[0] for loads in edges.values() for kind, _, pin in loads if kind in ("hold", "repeater")}
    heads = sorted(name for name in holds if name not in reached)

    def category(kind, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[-1])
        if kind == "register":
            return {"SCD": "Scan input (SCD)", "D": "Data (D)", "SCE": "Scan enable (SCE)"}.get(base, f"Register {base}")
        if kind == "sram":
            return f"SRAM {base}"
        if kind == "gate":
            return f"Clock gate {base}"
        if kind == "port":
            return "Output port" if master == "OUTPUT" else "Other (port)"
        return {"combinational": "Other (logic input)", "tree": "Other (clock tree)", "none": "Other (no load)"}[kind]

    pins = collections.Counter()
    through = collections.Counter()
    chains = collections.defaultdict(set)
    members = collections.defaultdict(set)
    visited = set()
    lengths = []
    for head in heads:
        stack = [(head, (head,), False)]
        deepest = 0
        while stack:
            driver, path, repeated = stack.pop()
            visited.add(driver)
            deepest = max(deepest, sum(1 for name in path if name in holds))
            for kind, master, pin in edges.get(driver, []):
                if kind == "hold":
                    stack.append((pin.rsplit("/", 1)[0], path + (pin.rsplit("/", 1)[0],), repeated))
                elif kind == "repeater":
                    stack.append((pin.rsplit("/", 1)[0], path + (pin.rsplit("/", 1)[0],), True))
                else:
                    name = category(kind, master, pin)
                    pins[name] += 1
                    through[name] += repeated
                    chains[name].add(head)
                    members[name].update(cell for cell in path if cell in holds)
        lengths.append(deepest)
    if set(holds) - visited:
        fail(f"{len(set(holds) - visited)} hold cells lie on no chain from a head")

    order = ["Scan input (SCD)", "Data (D)", "Scan enable (SCE)"]
    order += sorted(name for name in pins if name.startswith("SRAM"))
    order += sorted(name for name in pins if name.startswith("Clock gate"))
    order += ["Output port"] + sorted(name for name in pins if name.startswith("Register"))
    order += sorted(name for name in pins if name.startswith("Other"))
    rows = []
    for name in order:
        if name in pins:
            rows.append([name, f"{pins[name]:,}", f"{through[name]:,}", f"{len(chains[name]):,}", f"{len(members[name]):,}",
                         f"{sum(holds[cell][1] for cell in members[name]):,.0f}"])
    rows.append(["Total", f"{sum(pins.values()):,}", f"{sum(through.values()):,}", f"{len(heads):,}", f"{len(holds):,}",
                 f"{sum(area for _, area in holds.values()):,.0f}"])
    lines = heading("Hold delay cells by the pin they drive", "-")
    lines += rst_table(["Load", "Pins", "Through buffers", "Chains", "Hold cells", "Area (um2)"], rows)

    named = collections.Counter((master, bool(re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1])))
                                for name, (master, _) in holds.items())
    described = ", ".join(f"{count:,} {master}" + (" named hold<n>" if hold_name else " under other names")
                          for (master, hold_name), count in sorted(named.items()))
    spread = collections.Counter(lengths)
    lines.append(f"Hold cells are the delay cells and the cells named hold<n>: {described or 'none'}. A chain starts at a "
                 f"hold cell that no other one drives and follows hold cells, buffers and inverters to the pins it "
                 f"ends on. Hold cells per chain: " +
                 ", ".join(f"{length} in {count:,}" for length, count in sorted(spread.items())) + ". A cell whose "
                 "chain branches counts under each kind of load it reaches.")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="Clock network tables of one database, as reStructuredText.")
    parser.add_argument("odb", type=Path)
    for corner in CORNERS:
        parser.add_argument(f"--spef-{corner}", type=Path, help=f"extraction at the {corner} corner")
    parser.add_argument("--parasitics", choices=("placement", "global_routing"),
                        help="estimate for the corners without a SPEF")
    parser.add_argument("--power", type=Path, help="sign-off's instances.tsv of this database")
    parser.add_argument("--activity", type=Path, help="sign-off's activity.tcl, for an estimate at typical")
    parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json, for its power figures")
    parser.add_argument("--work", type=Path, help="folder for the sessions' logs and records (default: temporary)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    args = parser.parse_args()

    for name in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    inputs = [args.odb] + [path for path in (args.spef_slow, args.spef_typ, args.spef_fast, args.power, args.activity,
                                             args.signoff_report) if path]
    for path in inputs:
        if not path.is_file():
            fail(f"{path} is missing")
    if not all((args.spef_slow, args.spef_typ, args.spef_fast)) and not args.parasitics:
        fail("a corner has no SPEF and --parasitics is not given")
    if not args.power and not args.activity:
        fail("neither --power nor --activity is given, so there is no power to group")
    args.odb, args.activity = args.odb.resolve(), args.activity and args.activity.resolve()
    for corner in CORNERS:
        spef = getattr(args, f"spef_{corner}")
        setattr(args, f"spef_{corner}", spef and spef.resolve())
    parasitics = {corner: ("SPEF" if getattr(args, f"spef_{corner}") else args.parasitics.replace("_", " ") + " estimate")
                  for corner in CORNERS}

    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        # typ carries the network and power and takes longest, so it starts first
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            futures = {corner: pool.submit(run_session, corner, args, work) for corner in ("typ", "slow", "fast")}
            sessions = {corner: future.result() for corner, future in futures.items()}

    typ = sessions["typ"]
    kinds = {}
    for name, master, kind, area in typ["cell"]:
        if kind not in GROUPS:
            fail(f"{name}: unknown kind {kind}")
        kinds[name] = (master, kind, number(area, name))
    signoff = signoff_power(args.power, kinds) if args.power else None
    estimate = None
    annotated = None
    if args.activity:
        values = {}
        for name, master, internal, switching, leakage, total in typ["power"]:
            values[name] = (master, number(total, name))
        estimate = check_power(values, kinds, "the estimate")
        annotated = {origin: int(count) for origin, count in typ["activity"]}
        if not annotated:
            fail("the estimate has no activity count")
    power = {}
    if signoff is not None:
        power["Sign-off"] = signoff
    if estimate is not None:
        power["Estimate"] = estimate

    title = f"Clock network of {args.odb.name}"
    lines = heading(title, "=")
    lines.append(f"Database ``{args.odb}``. Parasitics: " +
                 ", ".join(f"{corner} {parasitics[corner]}" + (f" (``{getattr(args, f'spef_{corner}')}``)"
                                                               if getattr(args, f"spef_{corner}") else "")
                           for corner in CORNERS) + ".")
    lines.append("")
    lines += power_section(kinds, signoff, estimate, annotated, args, parasitics)
    lines += tree_sections(typ, power)
    lines += insertion_section(sessions, parasitics)
    lines += hold_section(typ, kinds)
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
