import argparse
import re
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLOCKS = ("clk_core", "clk_afe", "clk_reg")
PORT_ARCS = (
    ("afe_valid", "clk_afe", "setup"),
    ("afe_valid", "clk_afe", "hold"),
    ("mac_ready", "clk_core", "setup"),
    ("mac_ready", "clk_core", "hold"),
    ("mac_valid", "clk_core", "clock to output"),
    ("reg_req", "clk_reg", "setup"),
    ("reg_req", "clk_reg", "hold"),
    ("reg_ack", "clk_reg", "clock to output"),
)
CAPACITANCE_PINS = ("afe_valid", "mac_ready", "reg_req", "clk_core", "clk_afe", "clk_reg", "test_mode")
TIME_UNITS = {"1ns": Decimal(1), "1ps": Decimal("0.001")}
CAPACITANCE_UNITS = {"pf": Decimal(1000), "ff": Decimal(1)}
TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|(\\\n)|(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    sys.exit(f"model_figures: {message}")


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}:{line}: unreadable text '{text[position:position + 40].strip()}'")
            break
        _, _, newline, string, punctuation, word = match.groups()
        if newline:
            tokens.append(("newline", "\n", line))
        elif string is not None:
            tokens.append(("string", string[1:-1], line))
        elif punctuation:
            tokens.append((punctuation, punctuation, line))
        elif word:
            tokens.append(("word", word, line))
        line += match.group(0).count("\n")
        position = match.end()
    tokens.append(("end", "", line))
    return tokens


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")
    tokens = tokenize(text, path)
    position = 0

    def peek():
        return tokens[position]

    def take(*kinds):
        nonlocal position
        kind, value, line = tokens[position]
        if kinds and kind not in kinds:
            shown = {"newline": "end of line", "end": "end of file"}.get(kind, f"'{value}'")
            fail(f"{path}:{line}: expected {' or '.join(kinds)}, found {shown}")
        position += 1
        return value

    def skip_newlines():
        while peek()[0] == "newline":
            take()

    def statement(parent):
        name = take("word")
        line = peek()[2]
        if peek()[0] == ":":
            take(":")
            words = []
            while peek()[0] in ("word", "string"):
                words.append(take())
            if not words:
                fail(f"{path}:{line}: attribute {name} has no value")
            # write_timing_model ends the cell area without a semicolon, so
            # the end of the line closes a simple attribute as well
            if peek()[0] != "}":
                take(";", "newline")
            parent.attributes[name] = " ".join(words)
            return
        take("(")
        args = []
        while peek()[0] != ")":
            kind = peek()[0]
            if kind in ("word", "string"):
                args.append(take())
            elif kind in (",", "newline"):
                take()
            else:
                take("word", "string", ",", ")")
        take(")")
        if peek()[0] == "{":
            take("{")
            group = Group(name, args, line)
            body(group)
            take("}")
            parent.groups.append(group)
        else:
            if peek()[0] != "}":
                take(";", "newline")
            parent.complex.setdefault(name, []).append(args)

    def body(group):
        while True:
            skip_newlines()
            if peek()[0] in ("}", "end"):
                return
            statement(group)

    top = Group("file", [], 1)
    body(top)
    if peek()[0] != "end":
        fail(f"{path}:{peek()[2]}: unmatched '}}'")
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        fail(f"{path}: not a single Liberty library")
    return libraries[0]


class Model:
    def __init__(self, path, corner, load, slew):
        self.path = path
        self.load = load
        self.net_load = load
        self.slew = slew
        self.library = parse_liberty(path)
        name = self.library.args[0] if self.library.args else ""
        if not name.endswith(f"_{corner}"):
            fail(f"{path}: library {name} is not a {corner} corner model")

        unit = self.library.attributes.get("time_unit")
        if unit not in TIME_UNITS:
            fail(f"{path}: time_unit {unit} is not handled")
        self.time_scale = TIME_UNITS[unit]
        unit = self.library.complex.get("capacitive_load_unit")
        if not unit or len(unit[0]) != 2 or unit[0][1].lower() not in CAPACITANCE_UNITS \
                or not re.fullmatch(r"[0-9.]+", unit[0][0]):
            fail(f"{path}: capacitive_load_unit {unit} is not handled")
        self.capacitance_scale = Decimal(unit[0][0]) * CAPACITANCE_UNITS[unit[0][1].lower()]

        self.templates = {}
        for template in self.library.children("lu_table_template"):
            self.templates[template.args[0]] = template

        cells = self.library.children("cell")
        if len(cells) != 1:
            fail(f"{path}: {len(cells)} cells in the library, expected one")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.children("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.children("bus"):
            for pin in bus.children("pin"):
                self.pins[pin.args[0]] = pin

    def where(self, group):
        return f"{self.path}:{group.line}"

    def pin(self, name):
        if name not in self.pins:
            fail(f"{self.path}: no pin {name} in cell {self.cell.args[0]}")
        return self.pins[name]

    def arc(self, pin_name, timing_type, related=None):
        pin = self.pin(pin_name)
        found = []
        for timing in pin.children("timing"):
            if timing.attributes.get("timing_type") != timing_type:
                continue
            if related is not None and timing.attributes.get("related_pin") != related:
                continue
            # skip a negative unate tree path, which starts at the falling pin edge
            sense = timing.attributes.get("timing_sense", "positive_unate")
            if timing_type.endswith("clock_tree_path") and sense != "positive_unate":
                continue
            found.append(timing)
        label = f"{timing_type} arc" + (f" from {related}" if related else "")
        if not found:
            fail(f"{self.where(pin)}: pin {pin_name} has no {label}")
        if len(found) > 1:
            fail(f"{self.where(pin)}: pin {pin_name} has {len(found)} {label}s")
        return found[0]

    def table_value(self, timing, table_kind):
        tables = timing.children(table_kind)
        if len(tables) != 1:
            fail(f"{self.where(timing)}: {len(tables)} {table_kind} tables in this arc, expected one")
        table = tables[0]
        if not table.args:
            fail(f"{self.where(table)}: {table_kind} names no template")
        template = self.templates.get(table.args[0])
        if template is None and table.args[0] != "scalar":
            fail(f"{self.where(table)}: no lu_table_template {table.args[0]}")

        axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            index = table.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            if variable is None:
                if index:
                    fail(f"{self.where(table)}: index_{number} without variable_{number}")
                break
            if not index:
                fail(f"{self.where(table)}: no index_{number} for {variable}")
            axes.append((variable, self.numbers(index[0], table)))

        rows = table.complex.get("values")
        if not rows or len(rows) != 1:
            fail(f"{self.where(table)}: {table_kind} has no single values attribute")
        values = self.numbers(rows[0], table)
        shape = [len(points) for _, points in axes]
        size = 1
        for length in shape:
            size *= length
        if len(values) != size:
            fail(f"{self.where(table)}: {len(values)} values for a table of {' x '.join(map(str, shape)) or 'one'}")
        return self.interpolate(axes, values, table) * self.time_scale

    def numbers(self, strings, table):
        result = []
        for text in ",".join(strings).split(","):
            text = text.strip()
            try:
                value = Decimal(text)
            except ArithmeticError:
                value = None
            if value is None or not value.is_finite():
                fail(f"{self.where(table)}: '{text}' is not a number")
            result.append(value)
        return result

    def point(self, variable, table):
        if variable == "total_output_net_capacitance":
            return self.net_load / self.capacitance_scale
        if variable.endswith("_transition"):
            if self.slew is None:
                fail(f"{self.where(table)}: the table depends on {variable}, give --slew")
            return self.slew / self.time_scale
        fail(f"{self.where(table)}: table variable {variable} is not handled")

    def interpolate(self, axes, values, table):
        if not axes:
            return values[0]
        variable, points = axes[0]
        stride = len(values) // len(points)
        if len(points) == 1:
            return self.interpolate(axes[1:], values[:stride], table)
        if any(right <= left for left, right in zip(points, points[1:])):
            fail(f"{self.where(table)}: index for {variable} is not increasing")

        # outside the index the end segment is extended, as STA does
        target = self.point(variable, table)
        lower = 0
        while lower < len(points) - 2 and target > points[lower + 1]:
            lower += 1
        left = self.interpolate(axes[1:], values[lower * stride:(lower + 1) * stride], table)
        right = self.interpolate(axes[1:], values[(lower + 1) * stride:(lower + 2) * stride], table)
        share = (target - points[lower]) / (points[lower + 1] - points[lower])
        return left + share * (right - left)

    def larger(self, timing, kinds):
        return max(self.table_value(timing, kind) for kind in kinds)

    def latency(self, clock):
        early = self.table_value(self.arc(clock, "min_clock_tree_path"), "cell_rise")
        late = self.table_value(self.arc(clock, "max_clock_tree_path"), "cell_rise")
        return early, late

    def port_figure(self, port, clock, kind):
        if kind == "setup":
            return self.larger(self.arc(port, "setup_rising", clock), ("rise_constraint", "fall_constraint"))
        if kind == "hold":
            return self.larger(self.arc(port, "hold_rising", clock), ("rise_constraint", "fall_constraint"))
        # The model gives an output the capacitance of its net inside the
        # block as the pin's own, and a chip's timing adds it to the load
        # that the chip puts on the pin: the table is read at their sum.
        self.net_load = self.load + self.capacitance(port)
        try:
            return self.larger(self.arc(port, "rising_edge", clock), ("cell_rise", "cell_fall"))
        finally:
            self.net_load = self.load

    def capacitance(self, name):
        pin = self.pin(name)
        if "capacitance" not in pin.attributes:
            fail(f"{self.where(pin)}: pin {name} has no capacitance")
        try:
            return Decimal(pin.attributes["capacitance"]) * self.capacitance_scale
        except ArithmeticError:
            fail(f"{self.where(pin)}: capacitance '{pin.attributes['capacitance']}' is not a number")


def fixed(value, places):
    text = str(value.quantize(Decimal(1).scaleb(-places), rounding=ROUND_HALF_UP))
    return text[1:] if text.startswith("-") and not text.strip("-0.") else text


def rst_table(header, widths, rows):
    widths = [max([width, len(title)] + [len(row[index]) for row in rows])
              for index, (title, width) in enumerate(zip(header, widths))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Timing model figures of the hand-off views, as tables for the integration notes.")
    parser.add_argument("--slow", type=Path, default=ROOT / "build/handoff/eqrx_slow.lib")
    parser.add_argument("--fast", type=Path, default=ROOT / "build/handoff/eqrx_fast.lib")
    parser.add_argument("--load", type=Decimal, default=Decimal(20), help="load in fF that the chip puts on each output (20, as in the constraints), to which the pin's own capacitance is added")
    parser.add_argument("--slew", type=Decimal, help="input transition in ns, needed only by tables that depend on one")
    args = parser.parse_args()

    corners = [Model(args.slow, "slow", args.load, args.slew), Model(args.fast, "fast", args.load, args.slew)]

    # clock latency
    rows = []
    for clock in CLOCKS:
        row = [clock]
        for model in corners:
            early, late = model.latency(clock)
            row.append(f"{fixed(early, 3)} to {fixed(late, 3)}")
        rows.append(row)
    lines = rst_table(["Clock", "Slow (ns)", "Fast (ns)"], [8, 16, 16], rows)

    # port arcs
    rows = []
    for port, clock, kind in PORT_ARCS:
        rows.append([port, clock, kind] + [fixed(model.port_figure(port, clock, kind), 3) for model in corners])
    lines += [""] + rst_table(["Port", "Clock", "Arc", "Slow (ns)", "Fast (ns)"], [10, 8, 15, 9, 9], rows)

    # pin capacitance
    rows = [[pin] + [fixed(model.capacitance(pin), 1) for model in corners] for pin in CAPACITANCE_PINS]
    lines += [""] + rst_table(["Pin", "Slow (fF)", "Fast (fF)"], [10, 9, 9], rows)

    print("\n".join(lines))


if __name__ == "__main__":
    main()
