#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_report.py
# Power breakdown of a sign-off run by class and unit
# ----------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
import textwrap
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "workload_ns", "cell_area_um2")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PARTS = ("internal", "switching", "leakage", "total")

CLASSES = ("clock-tree buffers", "macro clock buffers", "clock gates", "registers", "logic")
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
BUFFER_PREFIXES = ("BUF", "HB", "INV", "CKINV")
MACRO_PREFIXES = ("fakeram", "fakeregfile")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"(\w+?)_ASAP7_75t_(L|R|SL)$")

TOP = "(top)"
SPARES = "(spares)"
PORTS = "(ports)"
SEVERAL = "(several)"
NO_LOAD = "(no load)"


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------
# Sign-off run files
# ----------------------------------------------------------------------

def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (KeyError, TypeError):
        raise PowerError(f"{path}: no figures")
    except json.JSONDecodeError as error:
        raise PowerError(f"{path}: not JSON ({error})")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise PowerError(f"{path}: figure {name} is missing or not a number")
        values[name] = float(value)
    return values


def read_instances(path):
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                raise PowerError(f"{path}: no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise PowerError(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            name, cell, *numbers = (fields[position] for position in index)
            try:
                values = [float(text) for text in numbers]
            except ValueError:
                raise PowerError(f"{path} line {number}: a power column is not a number")
            if not name or not cell or not all(map(math.isfinite, values)):
                raise PowerError(f"{path} line {number}: empty name or cell, or a power that is not finite")
            if name in instances:
                raise PowerError(f"{path} line {number}: instance {name} is listed twice")
            instances[name] = (cell, *(value * 1e3 for value in values))  # mW
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            # The file ends in the loop that applies the values, which is not data.
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            try:
                rate, duty = float(match[2]), float(match[3])
            except (TypeError, ValueError):
                raise PowerError(f"{path} line {number}: cannot parse {line[:80]}")
            activity[re.sub(r"\\(.)", r"\1", match[1])] = (rate, duty)
    if not activity:
        raise PowerError(f"{path}: no activity")
    return activity


# Include paths are written from the repository root, the folder above signoff/.
def read_macro_adders(path):
    path = Path(path)
    found = []
    pending = [path]
    read = set()
    while pending:
        current = pending.pop(0)
        if current.resolve() in read:
            continue
        read.add(current.resolve())
        with open(current, "rb") as handle:
            settings = tomllib.load(handle)
        power = settings.get("power", {})
        if "macro_mw" in power:
            found.append((current, power["macro_mw"]))
        pending += [path.parent.parent / name for name in settings.get("include", [])]
    if len({json.dumps(adders, sort_keys=True) for _, adders in found}) > 1:
        raise PowerError(f"{path}: power.macro_mw differs between {', '.join(str(name) for name, _ in found)}")
    if not found:
        return {}
    adders = found[0][1]
    if not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in adders.values()):
        raise PowerError(f"{found[0][0]}: power.macro_mw holds a value that is not a number")
    return {cell: float(value) for cell, value in adders.items()}


# ----------------------------------------------------------------------
# LEF sizes and pin directions
# ----------------------------------------------------------------------

def read_lef(directories):
    sizes = {}
    directions = {}
    files = []
    for directory in directories:
        found = sorted(Path(directory).glob("*.lef"))
        if not found:
            raise PowerError(f"{directory}: no LEF files")
        files += found
    for path in files:
        macro = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    try:
                        sizes[macro] = float(words[1]) * float(words[3])
                    except (IndexError, ValueError):
                        raise PowerError(f"{path} line {number}: cannot parse SIZE")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][re.sub(r"\[.*", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


# ----------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1"}


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


def split_nets(tokens):
    if tokens and tokens[0] == "{":
        if tokens[-1] != "}":
            raise ValueError("open concatenation")
        tokens = tokens[1:-1]
    nets = []
    element = []
    for token in tokens + [","]:
        if token == ",":
            text = "".join(strip_name(part) for part in element)
            if not text:
                raise ValueError("empty element")
            if "'" not in text:
                nets.append(text)
            element = []
        else:
            element.append(token)
    return nets


def statements(text):
    tokens = []
    start = 0
    for match in TOKEN.finditer(text):
        token = match[0]
        if token.startswith(("/*", "//")):
            continue
        if not tokens:
            start = match.start()
        if token == "endmodule" and not tokens:
            yield start, [token]
        elif token == ";":
            if tokens:
                yield start, tokens
            tokens = []
        else:
            tokens.append(token)
    if tokens:
        yield start, tokens


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.outputs = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.output_ports = set()
        text = Path(path).read_text()
        modules = 0
        aliases = []
        for start, tokens in statements(text):
            head = tokens[0]
            try:
                if head == "module":
                    modules += 1
                    if modules > 1:
                        raise PowerError("a second module, but the netlist must be flat")
                elif head == "endmodule" or head in DECLARATIONS:
                    pass
                elif head in ("input", "output", "inout"):
                    if head == "output":
                        self.output_ports.update(self.port_bits(tokens[1:]))
                elif head == "assign":
                    equals = tokens.index("=")
                    aliases.append((split_nets(tokens[1:equals]), split_nets(tokens[equals + 1:])))
                else:
                    self.add_instance(tokens, directions)
            except PowerError as error:
                raise PowerError(f"{path} line {text.count(chr(10), 0, start) + 1}: {error}")
            except (ValueError, IndexError):
                raise PowerError(f"{path} line {text.count(chr(10), 0, start) + 1}:"
                                 f" cannot parse the statement {' '.join(tokens[:4])}")
        if modules != 1:
            raise PowerError(f"{path}: no module")
        self.merge(aliases)

    @staticmethod
    def port_bits(tokens):
        if tokens[0] != "[":
            return [strip_name(token) for token in tokens if token != ","]
        high, low = int(tokens[1]), int(tokens[3])
        step = 1 if high >= low else -1
        names = [strip_name(token) for token in tokens[5:] if token != ","]
        return [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]

    def add_instance(self, tokens, directions):
        cell, name = tokens[0], strip_name(tokens[1])
        if tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError
        if cell not in directions:
            raise PowerError(f"cell {cell} of {name} has no LEF macro")
        pins = {}
        outputs = []
        position = 3
        while tokens[position] != ")":
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError
            pin = tokens[position + 1]
            end = tokens.index(")", position + 3)
            nets = split_nets(tokens[position + 3:end]) if end > position + 3 else []
            direction = directions[cell].get(pin)
            if direction is None:
                raise PowerError(f"cell {cell} has no pin {pin} in its LEF")
            pins[pin] = nets
            for net in nets:
                if direction == "OUTPUT":
                    self.drivers[net] = name
                    outputs.append(net)
                else:
                    self.sinks[net].append(name)
            position = end + 1
            if tokens[position] == ",":
                position += 1
        if position != len(tokens) - 1:
            raise ValueError
        self.cells[name] = cell
        self.pins[name] = pins
        self.outputs[name] = outputs

    # A continuous assignment joins two nets, so both take one name.
    def merge(self, aliases):
        if not aliases:
            return
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            for target, source in zip(left, right):
                parent[find(target)] = find(source)
        self.drivers = {find(net): driver for net, driver in self.drivers.items()}
        sinks = defaultdict(list)
        for net, names in self.sinks.items():
            sinks[find(net)] += names
        self.sinks = sinks
        self.outputs = {name: [find(net) for net in nets] for name, nets in self.outputs.items()}
        self.pins = {name: {pin: [find(net) for net in nets] for pin, nets in pins.items()}
                     for name, pins in self.pins.items()}
        self.output_ports = {find(net) for net in self.output_ports}

    def net_of(self, name, pin):
        nets = self.pins.get(name, {}).get(pin)
        if not nets:
            raise PowerError(f"{self.path}: {name} has no net on pin {pin}")
        return nets[0]

    # Clock gate that the net on a clock pin comes from, through buffers and inverters
    def clock_gate(self, name, pin):
        net = self.net_of(name, pin)
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            base = cell_base(self.cells[driver])
            if base.startswith("ICG"):
                return driver
            if not base.startswith(BUFFER_PREFIXES):
                return None
            net = self.net_of(driver, "A")
        raise PowerError(f"{self.path}: the clock of {name} runs through more than 256 buffers")


# ----------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------

def cell_base(cell):
    match = STANDARD_CELL.match(cell)
    return match[1] if match else cell


def is_macro(cell):
    return cell.startswith(MACRO_PREFIXES)


def cell_class(name, cell):
    if is_macro(cell):
        return "macro"
    match = STANDARD_CELL.match(cell)
    if not match:
        raise PowerError(f"cell {cell} of {name} is neither a macro nor an ASAP7 standard cell")
    base = match[1]
    if base.startswith(PHYSICAL_PREFIXES):
        return "physical"
    if name.startswith("clkbuf_macro_"):
        return "macro clock buffers"
    if name.startswith(("clkbuf_", "clkload")):
        return "clock-tree buffers"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith(REGISTER_PREFIXES):
        return "registers"
    return "logic"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return SPARES if name.startswith("spare_") else TOP


# A table bank-way pair shares its enable, and each filter macro has its own.
def macro_groups(name):
    unit = unit_of(name)
    pair = re.search(r"gen_bank\[(\d+)\]\.gen_way\[(\d+)\]", name)
    if pair:
        return f"{unit} bank {pair[1]} way {pair[2]}", f"{unit} bank {pair[1]}"
    macro = re.search(r"u_macro(\d+)", name)
    return (f"{unit} macro {macro[1]}" if macro else unit), unit


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Logic without a unit in its name is given the unit that its fan-out cone
# reaches, walked through other such cells up to registers, macros and ports.
def fanout_units(netlist, unnamed):
    memo = {}
    shared = {}
    for start in unnamed:
        stack = [(start, False)]
        visiting = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            sinks = [sink for net in netlist.outputs[name] for sink in netlist.sinks.get(net, ())]
            if not expanded:
                visiting.add(name)
                stack.append((name, True))
                stack += [(sink, False) for sink in sinks
                          if sink in unnamed and sink not in memo and sink not in visiting]
                continue
            units = set()
            if any(net in netlist.output_ports for net in netlist.outputs[name]):
                units.add(PORTS)
            for sink in sinks:
                if sink in unnamed:
                    units |= memo.get(sink, frozenset())
                else:
                    units.add(unit_of(sink))
            units = frozenset(units)
            memo[name] = shared.setdefault(units, units)
            visiting.discard(name)
    return memo


def fanout_label(units):
    if not units:
        return NO_LOAD
    return next(iter(units)) if len(units) == 1 else SEVERAL


# ----------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------

def analyse(power_dir, netlist_path, lef_dirs, config_path):
    power_dir = Path(power_dir)
    figures = read_figures(power_dir / "report.json")
    instances = read_instances(power_dir / "power" / "instances.tsv")
    activity = read_activity(power_dir / "activity" / "activity.tcl")
    adders = read_macro_adders(config_path)
    sizes, directions = read_lef(lef_dirs)
    netlist = Netlist(netlist_path, directions)

    classes = {}
    for name, (cell, *_) in instances.items():
        classes[name] = cell_class(name, cell)
        if classes[name] != "physical" and netlist.cells.get(name) != cell:
            raise PowerError(f"{netlist_path}: no {cell} {name}, so the netlist is not the one of the run")

    # Power by class
    by_class = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in (*CLASSES, "physical", "macro")}
    for name, (cell, *values) in instances.items():
        row = by_class[classes[name]]
        row[0] += 1
        for index, value in enumerate(values, 1):
            row[index] += value
    cell_sum = [sum(by_class[key][index] for key in CLASSES + ("physical",)) for index in range(5)]
    groups = {
        "clock_power_mw": by_class["clock-tree buffers"][4] + by_class["macro clock buffers"][4]
        + by_class["clock gates"][4],
        "sequential_power_mw": by_class["registers"][4],
        "combinational_power_mw": by_class["logic"][4] + by_class["physical"][4],
    }

    # Fixed macro figures of the sign-off configuration
    macro_cells = defaultdict(int)
    for name, (cell, *_) in instances.items():
        if classes[name] == "macro":
            macro_cells[cell] += 1
    adder_mw = sum(adders.get(cell, 0.0) * count for cell, count in macro_cells.items())

    # Registers and clock gating
    registers = defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, *values) in instances.items():
        if classes[name] == "registers":
            row = registers[unit_of(name)]
            row[0] += 1
            row[1] += netlist.clock_gate(name, "CLK") is not None
            row[2] += values[3]

    # Logic by unit
    logic = [name for name in instances if classes[name] == "logic"]
    unnamed = {name for name in logic if unit_of(name) == TOP}
    cones = fanout_units(netlist, unnamed)
    logic_units = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in logic:
        total = instances[name][4]
        row = logic_units[unit_of(name)]
        row[0] += 1
        row[1] += total
        row = logic_units[fanout_label(cones[name]) if name in unnamed else unit_of(name)]
        row[2] += 1
        row[3] += total

    # Threshold voltage and area
    flavours = {key: [0, 0.0, 0.0] for key in ("LVT", "RVT", "SLVT", "macro")}
    missing = set()
    physical = 0
    for name, (cell, *values) in instances.items():
        if classes[name] == "physical":
            physical += 1
            continue
        key = "macro" if classes[name] == "macro" else VT_NAMES[STANDARD_CELL.match(cell)[2]]
        if cell not in sizes:
            missing.add(cell)
            continue
        row = flavours[key]
        row[0] += 1
        row[1] += sizes[cell]
        row[2] += values[2]
    if missing:
        raise PowerError(f"no LEF SIZE for {', '.join(sorted(missing))} in {', '.join(map(str, lef_dirs))}")

    # Macro enable duty and clock
    macros = []
    for name in sorted((name for name in instances if classes[name] == "macro"), key=natural):
        pins = []
        for pin in ("ce_in", "clk"):
            if f"{name}.{pin}" not in activity:
                raise PowerError(f"{power_dir / 'activity' / 'activity.tcl'}: no activity for {name}.{pin}")
            pins.append(activity[f"{name}.{pin}"])
        cell, internal, switching, leakage, total = instances[name]
        macros.append({"name": name, "cell": cell, "groups": macro_groups(name),
                       "enable_duty": pins[0][1], "clock_rate": pins[1][0],
                       "gate": netlist.clock_gate(name, "clk"),
                       "internal": internal, "switching": switching, "leakage": leakage, "total": total,
                       "adder": adders.get(cell)})

    return {"name": power_dir.name, "figures": figures, "by_class": by_class, "cell_sum": cell_sum,
            "groups": groups, "macro_cells": dict(macro_cells), "adders": adders, "adder_mw": adder_mw,
            "registers": dict(registers), "logic": dict(logic_units), "flavours": flavours,
            "physical": physical, "macros": macros, "config": str(config_path)}


# ----------------------------------------------------------------------
# Text report
# ----------------------------------------------------------------------

def table(lines, introduction, header, rows):
    lines += [introduction, ""]
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    for number, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")


def mw(value):
    return f"{round(value, 3) + 0.0:.3f}"


def shown(path):
    try:
        return str(Path(path).resolve().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def by_power(items, column):
    return sorted(items, key=lambda item: (-item[1][column], natural(item[0])))


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "n/a"


def render(result):
    figures = result["figures"]
    by_class = result["by_class"]
    cell_sum = result["cell_sum"]
    macro = by_class["macro"]
    lines = [f"Power breakdown of {result['name']}", ""]

    # Totals
    cell_figure = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    rows = [
        ["power", figures["power_mw"], cell_sum[4] + macro[4]],
        ["macro", figures["macro_power_mw"], macro[4]],
        ["standard cells", cell_figure, cell_sum[4]],
        ["  clock", figures["clock_power_mw"], result["groups"]["clock_power_mw"]],
        ["  sequential", figures["sequential_power_mw"], result["groups"]["sequential_power_mw"]],
        ["  combinational", figures["combinational_power_mw"], result["groups"]["combinational_power_mw"]],
        ["internal", figures["internal_power_mw"], cell_sum[1] + macro[1]],
        ["switching", figures["switching_power_mw"], cell_sum[2] + macro[2]],
        ["leakage", figures["leakage_power_mw"], cell_sum[3] + macro[3]],
    ]
    lines += ["1. Totals", ""]
    table(lines, "Figures of report.json against the sums of instances.tsv, in mW.",
          ["figure", "report.json", "instances.tsv", "difference"],
          [[label, mw(left), mw(right), mw(left - right)] for label, left, right in rows])
    cell_difference = cell_figure - cell_sum[4]
    macro_difference = figures["macro_power_mw"] - macro[4]
    if abs(cell_difference) < 5e-4:
        agreement = "agrees with clock + sequential + combinational of report.json to 0.001 mW"
    else:
        agreement = (f"is {mw(abs(cell_difference))} mW {'below' if cell_difference > 0 else 'above'}"
                     " clock + sequential + combinational of report.json")
    notes = [f"The standard-cell sum of instances.tsv {agreement}. Leakage is no group of its own, because every group holds the"
             " leakage of its cells, so clock, sequential, combinational and macro add up to power. Clock is"
             " taken as the clock-tree buffers, macro clock buffers and clock gates of section 2, sequential"
             " as the registers and combinational as the logic."]
    if result["adders"]:
        counts = " and ".join(f"{count} x {result['adders'][cell]:.3f} mW for {cell}"
                              for cell, count in sorted(result["macro_cells"].items(), key=lambda item: -item[1])
                              if cell in result["adders"])
        notes.append(f"Macro power in report.json is {mw(macro_difference)} mW above the Liberty sum. The"
                     f" power.macro_mw table of {shown(result['config'])} adds {mw(result['adder_mw'])} mW"
                     f" ({counts}), which leaves {mw(macro_difference - result['adder_mw'])} mW. Internal,"
                     " switching and leakage of report.json hold the Liberty figures alone.")
    else:
        notes.append(f"Macro power in report.json is {mw(macro_difference)} mW above the Liberty sum, and"
                     f" {shown(result['config'])} sets no power.macro_mw table that would explain it.")
    for note in notes:
        lines += textwrap.wrap(note, 100) + [""]

    # Classes
    lines += ["2. Standard-cell power by class", ""]
    rows = [[key, *by_class[key][:1], *map(mw, by_class[key][1:])] for key in CLASSES]
    rows.append(["physical only", by_class["physical"][0], *map(mw, by_class["physical"][1:])])
    rows.append(["sum", cell_sum[0], *map(mw, cell_sum[1:])])
    table(lines, "Cells by class, power in mW. Physical-only cells are fillers, decaps and tap cells.",
          ["class", "cells", "internal", "switching", "leakage", "total"], rows)

    # Registers
    registers = result["registers"]
    count = sum(row[0] for row in registers.values())
    gated = sum(row[1] for row in registers.values())
    total = sum(row[2] for row in registers.values())
    rows = [[unit, row[0], row[1], mw(row[2]), f"{1e3 * row[2] / row[0]:.3f}"]
            for unit, row in by_power(registers.items(), 2)]
    rows.append(["all", count, gated, mw(total), f"{1e3 * total / count:.3f}" if count else "n/a"])
    lines += ["3. Registers by unit", ""]
    table(lines, "Registers by unit. A register is behind a gate when its clock comes from a clock gate"
          " through buffers only.", ["unit", "registers", "behind a gate", "mW", "uW each"], rows)
    lines.append(f"{gated} of {count} registers ({share(gated, count)}) are behind a clock gate.")
    lines.append("")

    # Logic
    logic = result["logic"]
    rows = [[unit, row[0], mw(row[1]), row[2], mw(row[3])]
            for unit, row in by_power(logic.items(), 3)]
    rows.append(["all", sum(row[0] for row in logic.values()), mw(sum(row[1] for row in logic.values())),
                 sum(row[2] for row in logic.values()), mw(sum(row[3] for row in logic.values()))])
    lines += ["4. Logic by unit", ""]
    table(lines, "Logic cells by the unit in their name, and with the cells of (top) given the unit of their fan-out.",
          ["unit", "cells by name", "mW by name", "cells by fan-out", "mW by fan-out"], rows)
    note = (f"Synthesis flattens the logic, so {logic.get(TOP, [0])[0]} cells carry no unit prefix and are listed"
            " under (top) by name. By fan-out such a cell takes the one unit that its cone of other unprefixed"
            " cells reaches at registers, macros and logic of a unit. A cone that reaches several units is"
            " shown as (several), and one that reaches output ports alone as (ports).")
    lines += textwrap.wrap(note, 100) + [""]

    # Threshold voltage
    flavours = result["flavours"]
    cells = sum(flavours[key][0] for key in VT_NAMES.values())
    area = sum(flavours[key][1] for key in VT_NAMES.values())
    rows = [[key, row[0], f"{row[1]:.1f}", mw(row[2])] for key, row in flavours.items()]
    lines += ["5. Leakage by threshold voltage", ""]
    table(lines, f"Cells by threshold voltage with their LEF area and leakage. The {result['physical']} physical-only"
          " cells are left out.", ["flavour", "cells", "area (um2)", "leakage (mW)"], rows)
    slvt = flavours["SLVT"]
    lines.append(f"SLVT is {share(slvt[0], cells)} of the standard cells by count and {share(slvt[1], area)} by area.")
    lines.append(f"The standard-cell area, {area:.1f} um2, compares with cell_area_um2 of report.json,"
                 f" {figures['cell_area_um2']:.1f} um2.")
    lines.append("")

    # Macro duty
    macros = result["macros"]
    rows = [[item["name"], item["cell"], f"{item['enable_duty']:.3f}", f"{item['clock_rate'] / 1e9:.4f}",
             item["gate"] or "none"] for item in macros]
    lines += ["6. Macro enable duty", ""]
    table(lines, "Fraction of the workload with ce_in high, clk toggle rate and clock gate of each macro.",
          ["macro", "cell", "ce_in duty", "clk (Gtoggle/s)", "clock gate"], rows)
    introductions = ["Mean ce_in duty by table bank-way pair and filter macro.",
                     f"Mean ce_in duty by table bank and for the filter, over the workload of"
                     f" {figures['workload_ns']:.0f} ns (workload_ns)."]
    for level, introduction in enumerate(introductions):
        duty = defaultdict(list)
        for item in macros:
            duty[item["groups"][level]].append(item["enable_duty"])
        rows = [[group, len(values), f"{sum(values) / len(values):.3f}", f"{min(values):.3f}", f"{max(values):.3f}"]
                for group, values in sorted(duty.items(), key=lambda item: natural(item[0]))]
        table(lines, introduction, ["group", "macros", "mean", "min", "max"], rows)

    # Macro power
    power = defaultdict(lambda: [0, set(), 0.0, 0.0, 0.0, 0.0, 0.0])
    for item in macros:
        row = power[unit_of(item["name"])]
        row[0] += 1
        row[1].add(item["cell"])
        for index, key in enumerate(PARTS, 2):
            row[index] += item[key]
        row[6] += item["adder"] or 0.0
    rows = [[unit, ", ".join(sorted(row[1])), row[0], *map(mw, row[2:6]), mw(row[6]), mw(row[5] + row[6])]
            for unit, row in sorted(power.items())]
    lines += ["7. Macro power by group", ""]
    table(lines, "Liberty power of the macros by group, the fixed figure of power.macro_mw and their sum, in mW.",
          ["group", "cell", "macros", "internal", "switching", "leakage", "Liberty", "fixed", "total"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("--power", required=True, help="sign-off run folder, such as build/signoff/cgp_g125")
    parser.add_argument("--netlist", required=True, help="routed netlist of the run")
    parser.add_argument("--report", help="text report to write besides the standard output")
    parser.add_argument("--config", help="sign-off configuration, signoff/NAME.toml by default")
    parser.add_argument("--lef-dir", action="append", help="LEF folder, build/kit/lef by default")
    args = parser.parse_args()

    config = args.config or ROOT / "signoff" / f"{Path(args.power).name}.toml"
    try:
        result = analyse(args.power, args.netlist, args.lef_dir or [ROOT / "build" / "kit" / "lef"], config)
        lines = render(result)
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
    except (PowerError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
