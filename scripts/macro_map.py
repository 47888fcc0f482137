#!/usr/bin/env python3
import argparse
import bisect
import glob
import itertools
import json
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "doc", "macro_mapping.rst")
REFERENCE_DESIGN = os.path.join(ROOT, "designs", "eqrx_sky130.json")
IHP_DESIGN = os.path.join(ROOT, "design.json")

# operating points
CLOCK_SLEW_NS = 0.1
DATA_SLEW_NS = 0.1
LOAD_PF = 0.010

CLOCK_TREE = os.path.join(ROOT, "flow", "clock_tree.tcl")
CLOCK_BALANCE = os.path.join(ROOT, "flow", "clock_balance.tcl")

SKY130_SRAM = "sky130A/libs.ref/sky130_sram_macros"
SKY130_CELLS = "sky130A/libs.ref/sky130_fd_sc_hd"
IHP_SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram"
IHP_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell"

# The standard cells are shown at the corners that sign-off uses. A macro is
# shown at every corner that its kit ships.
SKY130_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
IHP_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def sram(kit, name):
    return {
        "name": name,
        "lef": os.path.join(kit, "lef", name + ".lef"),
        "libs": os.path.join(kit, "lib", name + "_*.lib"),
        "prefix": name + "_",
    }


def cell(kit, library, prefix, name, corners):
    return {
        "name": name,
        "lef": os.path.join(kit, "lef", library + ".lef"),
        "libs": [os.path.join(kit, "lib", prefix + corner + ".lib") for corner in corners],
        "prefix": prefix,
    }


SKY130_MACRO = dict(sram(SKY130_SRAM, "sky130_sram_1kbyte_1rw1r_32x256_8"),
                    clock="clk0", data="dout0", setup="addr0")

ROWS = [
    {
        "wrapper": "sram_256x32",
        "sky130": SKY130_MACRO,
        "sky130_count": 1,
        "ihp": dict(sram(IHP_SRAM, "RM_IHPSG13_1P_256x32_c2_bm_bist"),
                    clock="A_CLK", data="A_DOUT", setup="A_ADDR"),
    },
    {
        "wrapper": "sram_256x64",
        "sky130": SKY130_MACRO,
        "sky130_count": 2,
        "ihp": dict(sram(IHP_SRAM, "RM_IHPSG13_1P_256x64_c2_bm_bist"),
                    clock="A_CLK", data="A_DOUT", setup="A_ADDR"),
    },
    {
        "wrapper": "clock_gate",
        "sky130": dict(cell(SKY130_CELLS, "sky130_fd_sc_hd", "sky130_fd_sc_hd__", "sky130_fd_sc_hd__sdlclkp_1",
                            SKY130_CORNERS),
                       clock="CLK", data="GCLK", setup="GATE"),
        "sky130_count": 1,
        "ihp": dict(cell(IHP_CELLS, "sg13g2_stdcell", "sg13g2_stdcell_", "sg13g2_slgcp_1", IHP_CORNERS),
                    clock="CLK", data="GCLK", setup="GATE"),
    },
    {
        "wrapper": "sync_2ff, reset_sync",
        "sky130": dict(cell(SKY130_CELLS, "sky130_fd_sc_hd", "sky130_fd_sc_hd__", "sky130_fd_sc_hd__dfrtp_1",
                            SKY130_CORNERS),
                       clock="CLK", data="Q", setup="D"),
        "sky130_count": 1,
        "ihp": dict(cell(IHP_CELLS, "sg13g2_stdcell", "sg13g2_stdcell_", "sg13g2_dfrbpq_1", IHP_CORNERS),
                    clock="CLK", data="Q", setup="D"),
    },
]


def tree_buffer(size, role):
    return {
        "role": role,
        "sky130": dict(cell(SKY130_CELLS, "sky130_fd_sc_hd", "sky130_fd_sc_hd__", "sky130_fd_sc_hd__clkbuf_%d" % size,
                            SKY130_CORNERS),
                       input="A", output="X"),
        "ihp": dict(cell(IHP_CELLS, "sg13g2_stdcell", "sg13g2_stdcell_", "sg13g2_buf_%d" % size, IHP_CORNERS),
                    input="A", output="X"),
    }


# cells that flow/clock_tree.tcl and flow/clock_balance.tcl place
TREE_ROWS = [
    tree_buffer(2, "branch and leaf by load, pad"),
    tree_buffer(4, "branch and leaf by load, SRAM leaf, gate buffer"),
    tree_buffer(8, "branch and leaf by load"),
    tree_buffer(16, "trunk, branch and leaf by load"),
]


SPARES = os.path.join(ROOT, "flow", "spares.tcl")
SPARE_TIE = "sg13g2_tielo"

# sky130hd cell of the same function and drive as each spare cell
SPARE_CELLS = {
    "sg13g2_sdfrbpq_1": ("scan flip-flop with reset", "sky130_fd_sc_hd__sdfrtp_1"),
    "sg13g2_mux2_1": ("multiplexer", "sky130_fd_sc_hd__mux2_1"),
    "sg13g2_nand2_1": ("NAND", "sky130_fd_sc_hd__nand2_1"),
    "sg13g2_nor2_1": ("NOR", "sky130_fd_sc_hd__nor2_1"),
    "sg13g2_and2_1": ("AND", "sky130_fd_sc_hd__and2_1"),
    "sg13g2_or2_1": ("OR", "sky130_fd_sc_hd__or2_1"),
    "sg13g2_inv_1": ("inverter", "sky130_fd_sc_hd__inv_1"),
    "sg13g2_buf_4": ("buffer", "sky130_fd_sc_hd__buf_4"),
    "sg13g2_dlygate4sd3_1": ("delay", "sky130_fd_sc_hd__dlygate4sd3_1"),
    SPARE_TIE: ("tie low", "sky130_fd_sc_hd__conb_1"),
}

# The group count depends on the floorplan, so it is taken from the placement
# of the release 1.3 layout (FLW 983 of flow/spares.tcl) with the cells and
# area reported there. The generator stops once the mix no longer gives those
# figures.
SPARE_RUNS = [
    {"layout": "The layout of release 1.3", "record": "Release 1.3", "groups": 44, "cells": 1012, "area": 15887},
    {"layout": "The derivative in the 2:1 outline", "record": "Release 1.4", "groups": 55, "cells": 1265, "area": 19859},
]


# clock tree scripts

def tcl_code(path):
    with open(path) as handle:
        return "\n".join(line for line in handle.read().splitlines() if not line.lstrip().startswith("#"))


def tcl_setting(text, path, name, scope="::"):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % re.escape(scope + name), text, flags=re.M)
    if not match:
        raise KeyError("%s sets no %s" % (os.path.relpath(path, ROOT), scope + name))
    return match.group(1).strip("{}").split()


def same_cells(placed, listed, unlisted, unplaced):
    missing = sorted(placed - set(listed))
    if missing:
        raise KeyError("%s: %s" % (unlisted, ", ".join(missing)))
    unused = sorted(set(listed) - placed)
    if unused:
        raise KeyError("%s: %s" % (unplaced, ", ".join(unused)))


def tree_plan():
    tree = tcl_code(CLOCK_TREE)
    balance = tcl_code(CLOCK_BALANCE)
    buffers = tcl_setting(tree, CLOCK_TREE, "clock_buffers")
    plan = {
        "bounds": {name: float(load) for name, load in zip(buffers[0::2], buffers[1::2])},
        "upper_load": float(tcl_setting(tree, CLOCK_TREE, "clock_upper_load")[0]),
        "trunk": tcl_setting(tree, CLOCK_TREE, "clock_trunk_buffer")[0],
        "pad": tcl_setting(balance, CLOCK_BALANCE, "clock_pad_cell")[0],
        "slew_bound": float(tcl_setting(balance, CLOCK_BALANCE, "clock_slew_bound")[0]),
    }
    placed = set(re.findall(r"\bsg13g2_\w+", tree + balance))
    rows = {row["ihp"]["name"]: row for row in TREE_ROWS}
    same_cells(placed, rows, "clock tree cells without a row", "rows for cells that the clock tree scripts never place")
    unbounded = sorted(set(rows) - set(plan["bounds"]))
    if unbounded:
        raise KeyError("no load bound in ::clock_buffers for %s" % ", ".join(unbounded))
    for role in ("trunk", "pad"):
        if role not in rows[plan[role]]["role"].split(", "):
            raise KeyError("the %s cell %s is not given that role" % (role, plan[role]))
    return plan


# spare cell script

def spare_plan():
    code = tcl_code(SPARES)
    mix = tcl_setting(code, SPARES, "spare_mix", scope="")
    plan = {
        "mix": [(name, int(count)) for name, count in zip(mix[0::2], mix[1::2])],
        "pitch": float(tcl_setting(code, SPARES, "spare_pitch", scope="")[0]),
        "tie_fanout": int(tcl_setting(code, SPARES, "spare_tie_fanout", scope="")[0]),
    }
    placed = set(re.findall(r"\bsg13g2_\w+", code))
    listed = {name for name, count in plan["mix"]} | {SPARE_TIE}
    same_cells(placed, SPARE_CELLS, "spare cells without a sky130hd counterpart",
               "counterparts for cells that flow/spares.tcl never places")
    if placed != listed:
        raise KeyError("flow/spares.tcl places %s outside spare_mix" % ", ".join(sorted(placed - listed)))
    return plan


# liberty functions

LOGIC = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!&*|+()])")
STORAGE_FUNCTIONS = ("next_state", "clocked_on", "clear", "preset", "data_in", "enable")


def logic(expression, variables):
    code = []
    position = 0
    previous = ""
    expression = expression.strip()
    while position < len(expression):
        match = LOGIC.match(expression, position)
        if not match:
            raise KeyError("unsupported Liberty function %r" % expression)
        token = match.group(1)
        position = match.end()
        # a space between two operands is an AND in Liberty
        if previous not in ("", "!", "&", "*", "|", "+", "(") and token not in ("&", "*", "|", "+", ")"):
            code.append("and")
        if token in ("0", "1"):
            code.append(str(token == "1"))
        elif token == "!":
            code.append("not")
        elif token in ("&", "*"):
            code.append("and")
        elif token in ("|", "+"):
            code.append("or")
        elif token in ("(", ")"):
            code.append(token)
        elif token in variables:
            code.append("values[%r]" % token)
        else:
            raise KeyError("Liberty function %r names an unknown pin %s" % (expression, token))
        previous = token
    compiled = compile(" ".join(code), expression, "eval")
    return tuple(bool(eval(compiled, {}, {"values": dict(zip(variables, bits))}))
                 for bits in itertools.product((False, True), repeat=len(variables)))


def behaviour(library):
    inputs = sorted(group.name for group in library.cell.groups
                    if group.kind == "pin" and group.attrs.get("direction") == "input")
    storage = [group for group in library.cell.groups if group.kind in ("ff", "latch")]
    # state variables are compared by position, since the kits name them apart
    variables = inputs + [variable for group in storage for variable in group.args]
    outputs = {logic(group.attrs["function"], variables) for group in library.cell.groups
               if group.kind == "pin" and group.attrs.get("direction") == "output" and "function" in group.attrs}
    functions = [(group.kind, sorted((key, logic(group.attrs[key], variables))
                                     for key in STORAGE_FUNCTIONS if key in group.attrs))
                 for group in storage]
    return {"inputs": inputs, "outputs": outputs, "storage": functions}


# liberty reading

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"]+')


def find_group(text, kind, name):
    pattern = re.compile(r'\b%s\s*\(\s*"?%s"?\s*\)\s*\{' % (kind, re.escape(name)))
    match = pattern.search(text)
    if not match:
        return None
    depth = 0
    position = match.end() - 1
    quoted = False
    while position < len(text):
        char = text[position]
        if char == '"':
            quoted = not quoted
        elif not quoted and char == "{":
            depth += 1
        elif not quoted and char == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():position + 1]
        position += 1
    raise ValueError("unbalanced group %s(%s)" % (kind, name))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self):
        yield self
        for group in self.groups:
            yield from group.walk()


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0

    def skip_newlines(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    while position < len(tokens):
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        position = skip_newlines(position + 1)
        following = tokens[position] if position < len(tokens) else ""
        if following == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                value.append(tokens[position])
                position += 1
            stack[-1].attrs[name] = " ".join(value).strip('"')
        elif following == "(":
            position += 1
            args = []
            while tokens[position] != ")":
                if tokens[position] not in (",", "\n"):
                    args.append(tokens[position].strip('"'))
                position += 1
            position = skip_newlines(position + 1)
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise ValueError("unexpected token %r after %r" % (following, name))
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Library:
    def __init__(self, path, cell_name):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        header = text[:re.search(r"\bcell\s*\(", text).start()]
        self.templates = {}
        for group in parse(header).walk():
            if group.kind == "lu_table_template":
                self.templates[group.name] = group
        unit = re.search(r'time_unit\s*:\s*"1(\w+)"', header).group(1)
        self.time_scale = {"ns": 1.0, "ps": 1e-3}[unit]
        capacitance = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', header)
        self.load_scale = float(capacitance.group(1)) * {"pf": 1.0, "ff": 1e-3}[capacitance.group(2).lower()]
        block = find_group(text, "cell", cell_name)
        if block is None:
            raise KeyError("%s has no cell %s" % (path, cell_name))
        self.cell = parse(block).groups[0]
        self.max_transition = float(re.search(r"default_max_transition\s*:\s*([\d.]+)", header).group(1)) \
            if "default_max_transition" in header else None

    def pins(self, base):
        found = []
        for group in self.cell.walk():
            if group.kind in ("pin", "bus") and group.name.split("[")[0] == base:
                found.append(group)
        return found

    def timings(self, pin, related, types):
        result = []
        for group in self.pins(pin):
            for timing in group.walk():
                if timing.kind != "timing":
                    continue
                if timing.attrs.get("related_pin") != related:
                    continue
                if timing.attrs.get("timing_type", "combinational") in types:
                    result.append(timing)
        return result

    def lookup(self, table, point):
        values = numbers(table.attrs["values"])
        template = self.templates.get(table.name)
        if table.name == "scalar" or template is None and "index_1" not in table.attrs:
            return values[0] * self.time_scale
        axes = []
        for number in (1, 2):
            key = "index_%d" % number
            variable = template.attrs.get("variable_%d" % number) if template else None
            if key in table.attrs:
                index = numbers(table.attrs[key])
            elif template is not None and key in template.attrs:
                index = numbers(template.attrs[key])
            else:
                continue
            axes.append((variable, index))
        coordinates = []
        for variable, index in axes:
            if "capacitance" in variable:
                coordinates.append((index, point["load"] / self.load_scale))
            elif variable in ("input_net_transition", "related_pin_transition"):
                coordinates.append((index, point["clock"] / self.time_scale))
            else:
                coordinates.append((index, point["data"] / self.time_scale))
        return interpolate(values, coordinates) * self.time_scale

    def worst(self, timings, tables, point):
        figures = [self.lookup(table, point)
                   for timing in timings for table in timing.groups if table.kind in tables]
        return max(figures) if figures else None

    def pin_max_transition(self, base):
        for group in self.pins(base):
            if "max_transition" in group.attrs:
                return float(group.attrs["max_transition"])
        return self.max_transition


def interpolate(values, coordinates):
    # linear in each axis, extrapolated outside the index as a timer does
    def bracket(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (x - index[lower]) / (index[upper] - index[lower])

    if not coordinates:
        return values[0]
    if len(coordinates) == 1:
        index, x = coordinates[0]
        lower, upper, weight = bracket(index, x)
        return values[lower] + weight * (values[upper] - values[lower])
    (rows, x), (columns, y) = coordinates
    row_low, row_high, row_weight = bracket(rows, x)
    column_low, column_high, column_weight = bracket(columns, y)
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


# lef reading

def lef_size(path, name):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(name), re.escape(name)),
                      text, flags=re.M | re.S)
    if not match:
        raise KeyError("%s has no macro %s" % (path, name))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    return float(size.group(1)), float(size.group(2))


# figures

def corner_of(path, prefix):
    return os.path.basename(path)[len(prefix):-len(".lib")]


def role_of(corner):
    lowered = corner.lower()
    if lowered.startswith(("ss", "slow")):
        return "slow"
    if lowered.startswith(("ff", "fast")):
        return "fast"
    return "typical"


ORDER = {"slow": 0, "typical": 1, "fast": 2}


def liberty_paths(pdk, entry):
    if isinstance(entry["libs"], str):
        paths = sorted(glob.glob(os.path.join(pdk, entry["libs"])))
    else:
        paths = [os.path.join(pdk, path) for path in entry["libs"]]
    if not paths:
        raise FileNotFoundError("no Liberty view for %s" % entry["name"])
    return paths


def describe(pdk, entry):
    paths = liberty_paths(pdk, entry)
    width, height = lef_size(os.path.join(pdk, entry["lef"]), entry["name"])
    point = {"clock": CLOCK_SLEW_NS, "data": DATA_SLEW_NS, "load": LOAD_PF}
    views = []
    for path in paths:
        library = Library(path, entry["name"])
        corner = corner_of(path, entry["prefix"])
        launches = library.timings(entry["data"], entry["clock"], ("rising_edge", "falling_edge", "combinational"))
        if not launches:
            raise KeyError("%s: no arc %s to %s" % (path, entry["clock"], entry["data"]))
        edge = "falling" if launches[0].attrs.get("timing_type") == "falling_edge" else "rising"
        setups = library.timings(entry["setup"], entry["clock"], ("setup_rising", "setup_falling"))
        views.append({
            "corner": corner,
            "role": role_of(corner),
            "edge": edge,
            "clock_to_data": library.worst(launches, ("cell_rise", "cell_fall"), point),
            "setup": library.worst(setups, ("rise_constraint", "fall_constraint"), point),
            "setup_slew_limit": library.pin_max_transition(entry["setup"]),
        })
    views.sort(key=lambda view: (ORDER[view["role"]], view["corner"]))
    return {"name": entry["name"], "width": width, "height": height, "views": views}


def describe_buffer(pdk, entry, load):
    paths = liberty_paths(pdk, entry)
    width, height = lef_size(os.path.join(pdk, entry["lef"]), entry["name"])
    point = {"clock": CLOCK_SLEW_NS, "data": CLOCK_SLEW_NS, "load": load}
    views = []
    for path in paths:
        library = Library(path, entry["name"])
        corner = corner_of(path, entry["prefix"])
        arcs = library.timings(entry["output"], entry["input"], ("combinational",))
        if not arcs:
            raise KeyError("%s: no arc %s to %s" % (path, entry["input"], entry["output"]))
        views.append({
            "corner": corner,
            "role": role_of(corner),
            "delay": library.worst(arcs, ("cell_rise", "cell_fall"), point),
            "slew": library.worst(arcs, ("rise_transition", "fall_transition"), point),
        })
    views.sort(key=lambda view: (ORDER[view["role"]], view["corner"]))
    return {"name": entry["name"], "width": width, "height": height, "load": load, "views": views}


def describe_spare(pdk, name):
    function, counterpart = SPARE_CELLS[name]
    entries = {
        "sky130": cell(SKY130_CELLS, "sky130_fd_sc_hd", "sky130_fd_sc_hd__", counterpart, SKY130_CORNERS),
        "ihp": cell(IHP_CELLS, "sg13g2_stdcell", "sg13g2_stdcell_", name, IHP_CORNERS),
    }
    kits = {}
    for kit, entry in entries.items():
        width, height = lef_size(os.path.join(pdk, entry["lef"]), entry["name"])
        libraries = [Library(path, entry["name"]) for path in liberty_paths(pdk, entry)]
        kits[kit] = {
            "name": entry["name"], "width": width, "height": height,
            "views": [{"role": role_of(corner_of(library.path, entry["prefix"]))} for library in libraries],
            "behaviour": behaviour(libraries[0]),
        }
    sky130, ihp = kits["sky130"]["behaviour"], kits["ihp"]["behaviour"]
    # a tie cell may stand for one of the levels of a cell that gives both
    outputs = ihp["outputs"] <= sky130["outputs"] if not ihp["inputs"] else ihp["outputs"] == sky130["outputs"]
    if sky130["inputs"] != ihp["inputs"] or not outputs or sky130["storage"] != ihp["storage"]:
        raise KeyError("%s does not have the Liberty function of %s" % (counterpart, name))
    return function, kits["sky130"], kits["ihp"]


def core_period(path):
    with open(path) as handle:
        design = json.load(handle)
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")


# page

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def area(value):
    return "{:,.1f}".format(value) if value < 1000 else "{:,.0f}".format(value)


def pair_columns(sky130, ihp, count=1):
    sky130_area = count * sky130["width"] * sky130["height"]
    ihp_area = count * ihp["width"] * ihp["height"]
    return [
        "``%s``" % sky130["name"],
        "%.2f x %.2f" % (sky130["width"], sky130["height"]),
        area(sky130_area),
        "``%s``" % ihp["name"],
        "%.2f x %.2f" % (ihp["width"], ihp["height"]),
        area(ihp_area),
        "%.2f" % (ihp_area / sky130_area),
    ]


def page(pdk):
    reference_period = core_period(REFERENCE_DESIGN)
    ihp_period = core_period(IHP_DESIGN)
    described = []
    for row in ROWS:
        described.append((row, describe(pdk, row["sky130"]), describe(pdk, row["ihp"])))
    plan = tree_plan()
    trees = []
    for row in TREE_ROWS:
        load = plan["bounds"][row["ihp"]["name"]]
        trees.append((row, describe_buffer(pdk, row["sky130"], load), describe_buffer(pdk, row["ihp"], load)))
    spare = spare_plan()
    spares = [(count,) + describe_spare(pdk, name) for name, count in spare["mix"]]
    # a spare flip-flop ties only D, as its clock, reset, scan enable and scan input are connected
    tied = sum(count * (1 if ihp["behaviour"]["storage"] else len(ihp["behaviour"]["inputs"]))
               for count, function, sky130, ihp in spares)
    spares.append((-(-tied // spare["tie_fanout"]),) + describe_spare(pdk, SPARE_TIE))

    lines = [
        ".. Generated by scripts/macro_map.py from the LEF and Liberty views of the",
        "   installed PDKs. Change the script and run it again rather than editing",
        "   this page.",
        "",
        "Macro and clock cell mapping",
        "============================",
        "",
    ]
    lines += paragraph(
        "The sky130hd reference and the IHP SG13G2 implementation are built from "
        "the same RTL. Only the SRAM and clock-gate wrappers differ, and each "
        "instantiates the kit cells listed below. The synchronizers and reset "
        "synchronizers are plain RTL in both builds and have no wrapper. The "
        "flip-flop that each synthesis maps them to is listed for comparison, "
        "and so are the buffers of the clock trees.")

    lines += ["Area", "----", ""]
    lines += paragraph(
        "Sizes are the LEF outlines in micrometres, and areas are per wrapper "
        "instance.")
    rows = []
    for row, sky130, ihp in described:
        count = row["sky130_count"]
        sky130_area = count * sky130["width"] * sky130["height"]
        ihp_area = ihp["width"] * ihp["height"]
        rows.append([
            row["wrapper"],
            ("%d x " % count if count > 1 else "") + "``%s``" % sky130["name"],
            "%.2f x %.2f" % (sky130["width"], sky130["height"]) + (" each" if count > 1 else ""),
            area(sky130_area),
            "``%s``" % ihp["name"],
            "%.2f x %.2f" % (ihp["width"], ihp["height"]),
            area(ihp_area),
            "%.2f" % (ihp_area / sky130_area),
        ])
    lines += table(["Wrapper", "sky130hd", "Size", "Area (um2)", "IHP SG13G2", "Size", "Area (um2)",
                    "IHP / sky130"], rows)
    lines.append("")

    lines += ["Read timing", "-----------", ""]
    lines += paragraph(
        "Clock to data is the delay from the clock pin to the read data, to the "
        "gated clock for the clock gate, and to Q for the flip-flop, at a clock "
        "slew of %.2f ns and a load of %.0f fF. Setup is that of the address, of "
        "GATE for the clock gate and of D for the flip-flop, at a data slew of "
        "%.2f ns. Each figure is the worse of rise and fall and the worst over "
        "the access conditions. Setup is given at the slow corner, or at the only "
        "corner that a kit ships. The last column counts from the rising clock "
        "edge at the reference period (%.3f ns) and at the IHP period (%.1f ns)."
        % (CLOCK_SLEW_NS, LOAD_PF * 1000, DATA_SLEW_NS, reference_period, ihp_period))
    rows = []
    seen = set()
    for row, sky130, ihp in described:
        for entry, period in ((sky130, reference_period), (ihp, ihp_period)):
            if entry["name"] in seen:
                continue
            seen.add(entry["name"])
            slow = [view for view in entry["views"] if view["role"] == "slow"]
            setup_view = slow[0] if slow else entry["views"][0]
            for view in entry["views"]:
                after_edge = view["clock_to_data"] + (period / 2 if view["edge"] == "falling" else 0.0)
                setup = ""
                if view is setup_view and view["setup"] is not None:
                    setup = "%.3f" % view["setup"]
                rows.append([
                    "``%s``" % entry["name"],
                    view["corner"],
                    view["edge"],
                    "%.3f" % view["clock_to_data"],
                    setup,
                    "%.3f" % after_edge,
                ])
    lines += table(["Cell", "Corner", "Launch edge", "Clock to data (ns)", "Setup (ns)",
                    "After rising edge (ns)"], rows)
    lines.append("")

    lines += ["Clock tree", "----------", ""]
    lines += paragraph(
        "The clock trees of the IHP build are planned by the flow's own "
        "scripts. ``flow/clock_tree.tcl`` builds them from the floorplan and the "
        "placement, and ``flow/clock_balance.tcl`` sizes and balances them once "
        "they are legal. The tree builder of OpenROAD is then given every clock "
        "root to skip (``set_cts_config -skip_nets``), so it adds no buffer and "
        "no dummy load. The IHP kit has no clock buffers, and the trees are "
        "built from its plain buffers.")
    lines += paragraph(
        "Every tree cell is named ``clock_<role>_<n>``. Trunk repeaters (trunk) "
        "are always ``%s``. They carry clk_core from its pin along the channel, "
        "and clk_afe and clk_reg from their pins to their branches. Branch "
        "drivers and the cluster buffers under them (branch), and the cluster "
        "buffers that drive registers (leaf), take the smallest buffer whose "
        "load bound (below) covers their pins and wire. Above the leaves a "
        "buffer is loaded to %.0f%% of its bound. Every SRAM clock pin has a leaf "
        "of its own, an ``sg13g2_buf_4``. A clock gate never drives an "
        "``sg13g2_buf_16`` directly but through an ``sg13g2_buf_4`` (the gate "
        "buffer), which is named as a branch. Sizing then gives any branch or "
        "leaf buffer whose output transition exceeds %.0f ps the next drive up, and "
        "balancing puts ``%s`` pad stages (pad) ahead of early subtrees."
        % (plan["trunk"], plan["upper_load"] * 100, plan["slew_bound"] * 1000, plan["pad"]))
    gate = next(row["ihp"]["name"] for row in ROWS if row["wrapper"] == "clock_gate")
    lines += paragraph(
        "The clock gates are the ``%s`` cells of the clock_gate wrapper above. "
        "They come from synthesis and keep their names, so they are not among "
        "the ``clock_`` cells. ``flow/clock_tree.tcl`` stops on any clock load "
        "that is not a register, a clock gate or an SRAM, so no tree carries the "
        "clock through an inverter." % gate)
    lines += paragraph(
        "The sky130hd reference is synthesized only and has no clock tree. Its "
        "column gives the counterpart that a sky130hd build of the same scripts "
        "would place, the clock buffer of the same drive, and is not read from a "
        "layout.")
    rows = []
    for row, sky130, ihp in trees:
        rows.append([row["role"]] + pair_columns(sky130, ihp))
    lines += table(["Role", "sky130hd", "Size", "Area (um2)", "IHP SG13G2", "Size", "Area (um2)",
                    "IHP / sky130"], rows)
    lines.append("")
    delay_note = (
        "Delay is from input to output (A to X) at an input slew of %.2f ns. "
        "Both cells of a row are loaded with the bound that "
        "``flow/clock_tree.tcl`` gives the IHP buffer, the load that it drives "
        "at about 90 ps of output transition at the slow corner. Delay and "
        "output slew are each the worse of rise and fall." % CLOCK_SLEW_NS)
    slow_slews = [view["slew"] for row, sky130, ihp in trees for view in sky130["views"] if view["role"] == "slow"]
    if min(slow_slews) > plan["slew_bound"]:
        delay_note += (
            " At these loads every sky130hd buffer exceeds the %.0f ps sizing "
            "bound at its slow corner, so a sky130hd build would need lower "
            "bounds of its own." % (plan["slew_bound"] * 1000))
    lines += paragraph(delay_note)
    rows = []
    for row, sky130, ihp in trees:
        for entry in (sky130, ihp):
            for view in entry["views"]:
                rows.append([
                    "``%s``" % entry["name"],
                    view["corner"],
                    "%.0f" % (entry["load"] * 1000),
                    "%.3f" % view["delay"],
                    "%.3f" % view["slew"],
                ])
    lines += table(["Cell", "Corner", "Load (fF)", "Delay (ns)", "Output slew (ns)"], rows)
    lines.append("")
    lines += paragraph(
        "``scripts/macro_map.py --netlist`` checks a routed netlist against this "
        "section. It counts the ``clock_`` cells by cell and role, and fails if "
        "any of them is not one of the IHP buffers above.")

    lines += ["Spare cells", "-----------", ""]
    lines += paragraph(
        "The base layout of the IHP build contains spare cells for metal-only "
        "changes. ``flow/spares.tcl`` places a group of them at every point of a "
        "%.0f um grid where the rows are free of SRAMs and their keep-outs. The "
        "gate inputs and the flip-flops' D inputs are tied low through the tie "
        "cells of the group, at most %d on each, and outputs are left open. The "
        "spare flip-flops hang on the clk_core tree, take the reset and scan "
        "enable of the nearest ungated clk_core register, and are stitched into "
        "the core scan chains." % (spare["pitch"], spare["tie_fanout"]))
    lines += paragraph(
        "The sky130hd reference has no layout and no spares. Its column gives the "
        "cell of the same function and drive that a sky130hd build of the same "
        "mix would place. The kit has no tie-low cell, so ``%s`` stands for the "
        "tie cell with its low output. ``scripts/macro_map.py`` stops if the "
        "Liberty function of a sky130hd cell differs from that of its IHP cell. "
        "Sizes are per cell, and areas are for the cells of one group."
        % SPARE_CELLS[SPARE_TIE][1])
    rows = []
    totals = {"count": 0, "sky130": 0.0, "ihp": 0.0}
    for count, function, sky130, ihp in spares:
        totals["count"] += count
        totals["sky130"] += count * sky130["width"] * sky130["height"]
        totals["ihp"] += count * ihp["width"] * ihp["height"]
        rows.append([function, count] + pair_columns(sky130, ihp, count))
    rows.append(["group", totals["count"], "", "", area(totals["sky130"]), "", "", area(totals["ihp"]),
                 "%.2f" % (totals["ihp"] / totals["sky130"])])
    lines += table(["Function", "Per group", "sky130hd", "Size", "Area (um2)", "IHP SG13G2", "Size",
                    "Area (um2)", "IHP / sky130"], rows)
    lines.append("")
    for run in SPARE_RUNS:
        groups = run["groups"]
        if groups * totals["count"] != run["cells"] or round(groups * totals["ihp"]) != run["area"]:
            raise KeyError("%d groups of the spare mix give %d cells and %.0f um2, but %s had %d cells and %d um2"
                           % (groups, groups * totals["count"], groups * totals["ihp"], run["layout"].lower(),
                              run["cells"], run["area"]))
        lines += paragraph(
            "%s (runs, \"%s\") has %d groups, %s spare cells in all. "
            "Their area in IHP SG13G2, summed from the LEF outlines above, is %s um2, "
            "the figure that ``flow/spares.tcl`` reports for that placement. The same "
            "groups would take %s um2 in sky130hd."
            % (run["layout"], run["record"], groups, "{:,}".format(groups * totals["count"]),
               area(groups * totals["ihp"]), area(groups * totals["sky130"])))

    macro = described[0][1]
    typical_only = all(view["role"] == "typical" for view in macro["views"])
    corners = ", ".join(view["corner"] for view in macro["views"])
    tcq = max(view["clock_to_data"] for view in macro["views"])
    slew_limit = macro["views"][0]["setup_slew_limit"]
    lines += ["Notes", "-----", ""]
    if typical_only:
        lines += paragraph(
            "The kit ships Liberty for ``%s`` at one corner only (%s). Its figures "
            "above are typical values and therefore estimates, and so is every "
            "reference timing figure that rests on them." % (macro["name"], corners))
    cells = [entry for row, sky130, ihp in described + trees if isinstance(row["ihp"]["libs"], list)
             for entry in (sky130, ihp)]
    cells += [entry for count, function, sky130, ihp in spares for entry in (sky130, ihp)]
    if all({view["role"] for view in entry["views"]} == set(ORDER) for entry in cells):
        lines += paragraph(
            "The standard cells on this page, the tree buffers included, have "
            "slow, typical and fast views in both kits, so none of their figures "
            "rests on a typical-only view.")
    lines += paragraph(
        "The sky130 macro launches its read data from the falling clock edge, so "
        "the data arrives %.2f ns after the rising edge at the reference period. "
        "Its simulation model drives the data only until just after the next "
        "rising edge. The wrapper therefore passes the macro output straight "
        "through in the cycle after a read and keeps a copy from the end of that "
        "cycle, which gives the same one-cycle latency and held read data as the "
        "IHP macro. The copy takes one flip-flop and one multiplexer for each "
        "data bit." % (reference_period / 2 + tcq))
    if slew_limit is not None:
        lines += paragraph(
            "The sky130 macro limits the slew on its address and mask pins to "
            "%.3g ns in Liberty, which no standard cell meets on a routed net." % slew_limit)
    return "\n".join(lines).rstrip() + "\n"


# routed netlist

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?(clock_[^\s(]+)\s*\(", flags=re.M)


def check_netlist(path):
    tree_plan()
    listed = {row["ihp"]["name"] for row in TREE_ROWS}
    with open(path) as handle:
        instances = [(master, name) for master, name in INSTANCE.findall(handle.read()) if master != "module"]
    if not instances:
        print("macro_map.py: %s has no instance named clock_*" % path, file=sys.stderr)
        return 1

    counts = {}
    for master, name in instances:
        role = re.match(r"clock_([a-z]+)_\d+$", name)
        roles = counts.setdefault(master, {})
        key = role.group(1) if role else name
        roles[key] = roles.get(key, 0) + 1
    width = max(len(master) for master in counts)
    for master in sorted(counts, key=lambda master: (len(master), master)):
        roles = counts[master]
        detail = ", ".join("%s %d" % (role, roles[role]) for role in sorted(roles))
        print("%s  %5d  (%s)" % (master.ljust(width), sum(roles.values()), detail))
    print("%s  %5d" % ("total".ljust(width), len(instances)))

    unlisted = sorted(master for master in counts if master not in listed)
    for master in unlisted:
        names = sorted(name for cell_name, name in instances if cell_name == master)
        print("macro_map.py: %s is not a clock tree cell of %s but %d clock_* %s it (%s)"
              % (master, os.path.relpath(OUTPUT, ROOT), len(names), "instance uses" if len(names) == 1 else "instances use",
                 ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")), file=sys.stderr)
    return 1 if unlisted else 0


def main():
    parser = argparse.ArgumentParser(description="Write doc/macro_mapping.rst from the kits' views.")
    parser.add_argument("--check", action="store_true", help="compare with the committed page instead of writing it")
    parser.add_argument("--netlist", metavar="PATH",
                        help="check the clock_* cells of a routed netlist against the page instead of writing it")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    arguments = parser.parse_args()

    if arguments.netlist:
        try:
            status = check_netlist(arguments.netlist)
        except (OSError, KeyError) as error:
            print("macro_map.py: %s" % error, file=sys.stderr)
            return 1
        if status or not arguments.check:
            return status

    if not arguments.pdk_root:
        parser.error("PDK_ROOT is not set")
    try:
        text = page(arguments.pdk_root)
    except (OSError, KeyError) as error:
        print("macro_map.py: %s" % error, file=sys.stderr)
        return 1
    if arguments.check:
        with open(OUTPUT) as handle:
            if handle.read() != text:
                print("%s is out of date: run scripts/macro_map.py" % os.path.relpath(OUTPUT, ROOT))
                return 1
        return 0
    with open(OUTPUT, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
