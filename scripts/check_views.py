#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py
# Port budgets of the timing views and the abstract's pins
# ----------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import report
from report import CheckError

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

PORT_GROUPS = ["ev_*", "miss_*", "l2_*"]
# Operating point of the tables: data and clock transition, in ps
TRANSITION_PS = 20.0
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# ----------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|(?P<bad>.)', re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if match.group("bad") is not None:
            raise CheckError(f"{path}: unexpected character {token!r} at offset {match.start()}")
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no Liberty file {path}")
    tokens = tokenize(path.read_text(), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected {token!r}, found {found!r} (token {position})")
        position += 1

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position] != ";":
                if tokens[position] in ("{", "}"):
                    raise CheckError(f"{path}: attribute {name} is not closed (token {position})")
                words.append(unquote(tokens[position]))
                position += 1
            expect(";")
            parent.attributes.setdefault(name, []).append(" ".join(words))
            return
        expect("(")
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        expect(")")
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, args)
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes.setdefault(name, []).append(args)

    top = Group("file", [])
    while position < len(tokens):
        statement(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups, expected one")
    return libraries[0]


def unit_scale(library, path):
    time_unit = library.attribute("time_unit", "")
    times = {"1ps": 1.0, "1ns": 1000.0}
    if time_unit not in times:
        raise CheckError(f"{path}: time_unit {time_unit!r} is neither 1ps nor 1ns")
    load_unit = library.attribute("capacitive_load_unit")
    loads = {"ff": 1.0, "pf": 1000.0}
    if not load_unit or len(load_unit) != 2 or float(load_unit[0]) != 1.0 or load_unit[1].lower() not in loads:
        raise CheckError(f"{path}: capacitive_load_unit {load_unit!r} is neither 1 fF nor 1 pF")
    return times[time_unit], loads[load_unit[1].lower()]


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def numbers(text):
    return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]


def interpolate(axis, values, point):
    if len(axis) != len(values):
        raise CheckError("table index and values differ in length")
    if len(axis) == 1:
        return values[0]
    segment = 0
    while segment < len(axis) - 2 and point > axis[segment + 1]:
        segment += 1
    low, high = axis[segment], axis[segment + 1]
    share = (point - low) / (high - low)
    return values[segment] + share * (values[segment + 1] - values[segment])


def table_value(table, templates, point, path):
    name = table.args[0] if table.args else ""
    values = table.attribute("values")
    if values is None:
        raise CheckError(f"{path}: table {table.kind} has no values")
    rows = [numbers(row) for row in values]
    if name == "scalar":
        return rows[0][0]
    if name not in templates:
        raise CheckError(f"{path}: unknown table template {name}")
    template = templates[name]
    variables = [template.attribute(f"variable_{axis}") for axis in (1, 2)]
    variables = [variable for variable in variables if variable]
    indexes = []
    for axis in range(1, len(variables) + 1):
        index = table.attribute(f"index_{axis}") or template.attribute(f"index_{axis}")
        if not index:
            raise CheckError(f"{path}: table {table.kind} ({name}) has no index_{axis}")
        indexes.append(numbers(index[0]))
    for variable in variables:
        if variable not in point:
            raise CheckError(f"{path}: table variable {variable} is not handled")
    if len(variables) == 1:
        return interpolate(indexes[0], rows[0], point[variables[0]])
    column = [interpolate(indexes[1], row, point[variables[1]]) for row in rows]
    return interpolate(indexes[0], column, point[variables[0]])


# ----------------------------------------------------------------------
# Arcs of one view
# ----------------------------------------------------------------------

def view_pins(library, path):
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    return pins


def read_arcs(library, pins, loads, transition_ps, path):
    """Worst setup and clock-to-output of each port, and each clock's insertion, in ps."""
    time_scale, load_scale = unit_scale(library, path)
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    transition = transition_ps / time_scale
    arcs = {}
    tree = {}
    for pin in pins:
        port = pin.args[0]
        point = {"related_pin_transition": transition, "constrained_pin_transition": transition,
                 "input_net_transition": transition,
                 "total_output_net_capacitance": loads.get(port, 0.0) / load_scale}
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                # Registers take the rising edge, so the rising insertion counts
                tables = timing.children("cell_rise")
                if not tables:
                    raise CheckError(f"{path}: {kind} of {port} has no cell_rise")
                tree[(port, kind)] = table_value(tables[0], templates, point, path) * time_scale
                continue
            if kind not in ("setup_rising", "rising_edge"):
                continue
            table_kinds = ("rise_constraint", "fall_constraint") if kind == "setup_rising" \
                else ("cell_rise", "cell_fall")
            tables = [table for table in timing.groups if table.kind in table_kinds]
            if not tables:
                raise CheckError(f"{path}: {kind} arc of {port} has no table")
            # Early and late arcs both stand; the larger is the late one
            value = max(table_value(table, templates, point, path) for table in tables) * time_scale
            key = (port, kind, timing.attribute("related_pin", ""))
            arcs[key] = max(value, arcs.get(key, float("-inf")))
    return arcs, tree


# ----------------------------------------------------------------------
# Budgets from the SDC
# ----------------------------------------------------------------------

# The SDC is run by tclsh with stand-ins for the timing commands. Commands
# that the budget ignores do nothing, and any other command stops the run.
SDC_STUBS = r"""
rename source real_source
proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} { error "unexpected source $path" }
}
proc unknown {args} { error "unhandled SDC command: $args" }
proc emit {args} { puts [join $args "\t"] }
proc objects {kind arguments} { list $kind {*}[lindex $arguments end] }
proc get_ports {args}     { objects PORTS $args }
proc get_clocks {args}    { objects CLOCKS $args }
proc get_lib_cells {args} { objects CELLS $args }
proc all_inputs {}        { list PORTS * }
proc all_outputs {}       { list PORTS * }
proc at_mean_arrival {clock} { list -clock $clock }
foreach command {set_case_analysis set_driving_cell set_timing_derate set_max_delay set_false_path} {
    proc $command {args} {}
}
proc options {arguments valued} {
    set found {}
    set rest {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $valued} {
            dict set found $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set found $word 1
        } else {
            lappend rest $word
        }
    }
    list $found $rest
}
proc create_clock {args} {
    lassign [options $args {-name -period -waveform}] found rest
    emit clock [dict get $found -name] [dict get $found -period] {*}[lrange [lindex $rest end] 1 end]
}
proc set_clock_uncertainty {args} {
    lassign [options $args {}] found rest
    lassign $rest value clocks
    foreach side {-setup -hold} {
        if {[dict exists $found $side] || ![dict exists $found -setup] && ![dict exists $found -hold]} {
            foreach clock [lrange $clocks 1 end] { emit uncertainty [string range $side 1 end] $clock $value }
        }
    }
}
proc port_delay {direction arguments} {
    lassign [options $arguments {-clock -reference_pin}] found rest
    lassign $rest value ports
    foreach side {-max -min} {
        if {[dict exists $found $side] || ![dict exists $found -max] && ![dict exists $found -min]} {
            emit delay $direction [string range $side 1 end] [dict get $found -clock] $value {*}[lrange $ports 1 end]
        }
    }
}
proc set_input_delay {args}  { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }
proc set_load {args} {
    lassign [options $args {}] found rest
    lassign $rest value ports
    emit load $value {*}[lrange $ports 1 end]
}
"""


def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern) + "$")


def read_sdc(path, design):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no SDC {path}")
    script = SDC_STUBS + f"real_source {{{path}}}\n"
    try:
        run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not run the SDC: {error}")
    if run.returncode != 0:
        raise CheckError(f"{path}: {run.stderr.strip() or 'tclsh failed'}")

    clocks, uncertainty, delays, loads = {}, {}, [], []
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) >= 4:
            clocks[fields[1]] = (float(fields[2]), fields[3:])
        elif fields[0] == "uncertainty" and len(fields) == 4:
            uncertainty[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "delay" and len(fields) >= 6:
            delays.append((fields[1], fields[2], fields[3], float(fields[4]), fields[5:]))
        elif fields[0] == "load" and len(fields) >= 3:
            loads.append((float(fields[1]), fields[2:]))
        else:
            raise CheckError(f"{path}: unparsed line from the SDC run: {line!r}")

    # The SDC carries no unit, so its periods are held to design.json
    scales = set()
    for clock in json.loads(Path(design).read_text())["clocks"]:
        matches = [period for period, ports in clocks.values() if clock["port"] in ports]
        if len(matches) != 1:
            raise CheckError(f"{path}: no single clock on port {clock['port']}")
        scales.add(round(matches[0] / clock["period_ns"], 6))
    if scales == {1000.0}:
        time_scale = 1.0
    elif scales == {1.0}:
        time_scale = 1000.0
    else:
        raise CheckError(f"{path}: clock periods match design.json neither in ps nor in ns")
    return clocks, uncertainty, delays, loads, time_scale


def port_budgets(ports, clocks, uncertainty, delays, loads, time_scale):
    """Clock pin and bar in ps of each port: period less max delay less setup uncertainty."""
    budgets = {}
    for _, side, clock, value, patterns in delays:
        if side != "max":
            continue
        period, sources = clocks[clock]
        bar = (period - value - uncertainty.get(("setup", clock), 0.0)) * time_scale
        for pattern in patterns:
            expression = glob_regex(pattern)
            for port in ports:
                if expression.match(port):
                    budgets[port] = (sources[0], bar)
    port_loads = {}
    for value, patterns in loads:
        for pattern in patterns:
            expression = glob_regex(pattern)
            for port in ports:
                if expression.match(port):
                    port_loads[port] = value
    return budgets, port_loads


def unread_inputs(config):
    data = tomllib.loads(Path(config).read_text())
    names = set()
    for entry in data.get("allow", []):
        if entry.get("what") == "unread_input":
            names.update(entry.get("names", []))
    return names


# ----------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------

def check_lef(path, lines):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no LEF {path}")
    text = path.read_text()
    macro = re.search(r"^MACRO\s+cgp\s*$(.*?)^END\s+cgp\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CheckError(f"{path}: no MACRO cgp")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    def shapes(block):
        found = {}
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}: unparsed line {line.strip()!r}")
                found.setdefault(layer, []).append(tuple(float(word) for word in words[1:]))
            elif words[0] not in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
        return found

    failed = False
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.MULTILINE | re.DOTALL)
    if not pins or not obstruction:
        raise CheckError(f"{path}: no pins or no OBS")
    edge_misses, high_pins = [], []
    supplies = {}
    for name, pin in pins:
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin, re.MULTILINE)
        layers = shapes(pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = layers
            continue
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            high_pins.append(name)
        touches = any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height
                      for rects in layers.values() for x0, y0, x1, y1 in rects)
        if not touches:
            edge_misses.append(name)
    lines.append(f"LEF {shown(path)}: {len(pins) - len(supplies)} signal pins, {width} x {height} um")
    if edge_misses or high_pins:
        failed = True
        lines.append(f"  signal pins off the edge: {edge_misses[:10]}, above M7: {high_pins[:10]}")
    for supply in ("VDD", "VSS"):
        layers = supplies.get(supply, {})
        counts = ", ".join(f"{layer} {len(layers.get(layer, []))}" for layer in SUPPLY_LAYERS)
        lines.append(f"  {supply} pin shapes: {counts}")
        if any(not layers.get(layer) for layer in SUPPLY_LAYERS):
            failed = True
            lines.append(f"  {supply} lacks pin shapes on {' or '.join(SUPPLY_LAYERS)}")
    blocked = shapes(obstruction.group(1))
    full = [layer for layer in SIGNAL_LAYERS
            if any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height for x0, y0, x1, y1 in blocked.get(layer, []))]
    lines.append(f"  blocked over the whole outline: {' '.join(full) or 'none'}")
    if full != SIGNAL_LAYERS:
        failed = True
        lines.append(f"  not blocked: {' '.join(layer for layer in SIGNAL_LAYERS if layer not in full)}")
    over_supply = [layer for layer in SUPPLY_LAYERS if layer in blocked]
    if over_supply:
        failed = True
        lines.append(f"  obstructions on supply pin layers: {' '.join(over_supply)}")
    return failed


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def mean_insertion(tree, clock_port, path):
    edges = []
    for edge in ("min_clock_tree_path", "max_clock_tree_path"):
        if (clock_port, edge) not in tree:
            raise CheckError(f"{path}: clock {clock_port} has no {edge}")
        edges.append(tree[(clock_port, edge)])
    return sum(edges) / 2


def check(arguments, lines):
    clocks, uncertainty, delays, loads, sdc_scale = read_sdc(arguments.sdc, arguments.design)
    unread = unread_inputs(arguments.config)
    lines.append(f"Bars from {shown(arguments.sdc)}: period less the max port delay and the setup")
    lines.append("uncertainty, counted from the mean clock arrival. The arcs count from the clock")
    lines.append("pin, so the insertion delay (midway between the view's min and max clock tree")
    lines.append("path) is added to input setup and taken off clock-to-output. Tables are read at")
    lines.append(f"{arguments.transition:g} ps transition and at the SDC's output loads. Times in ps.")
    lines.append("")
    header = f"{'view':<10} {'ports':<8} {'check':<6} {'count':>5}  {'worst port':<16} " \
             f"{'arc':>7} {'tree':>7} {'total':>7} {'bar':>8} {'margin':>8}"
    lines += [header, "-" * len(header)]

    failed = False
    ranges = []
    for path in arguments.liberty:
        library = parse_liberty(path)
        pins = view_pins(library, path)
        ports = [pin.args[0] for pin in pins]
        directions = {pin.args[0]: pin.attribute("direction", "") for pin in pins}
        budgets, port_loads = port_budgets(ports, clocks, uncertainty, delays, loads, sdc_scale)
        arcs, tree = read_arcs(library, pins, port_loads, arguments.transition, path)
        view = Path(path).stem
        ranges.append(f"{view}: " + ", ".join(
            f"{clock_port} {tree[(clock_port, 'min_clock_tree_path')]:.1f} to "
            f"{tree[(clock_port, 'max_clock_tree_path')]:.1f}"
            for clock_port in sorted({port for port, _ in tree})
            if (clock_port, "min_clock_tree_path") in tree and (clock_port, "max_clock_tree_path") in tree))
        for group in arguments.ports:
            expression = glob_regex(group)
            members = [port for port in ports if expression.match(port) and port not in unread]
            if not members:
                failed = True
                lines.append(f"{view:<10} {group:<8} no such ports in the view")
                continue
            for direction, kind, label in (("input", "setup_rising", "setup"),
                                           ("output", "rising_edge", "c2q")):
                chosen = [port for port in members if directions[port] == direction]
                if not chosen:
                    continue
                missing = [port for port in chosen if port not in budgets
                           or (port, kind, budgets[port][0]) not in arcs]
                if missing:
                    failed = True
                    lines.append(f"{view:<10} {group:<8} {label:<6} {len(missing):>5}  "
                                 f"without an arc or budget: {' '.join(missing[:6])}")
                    chosen = [port for port in chosen if port not in missing]
                    if not chosen:
                        continue
                worst = None
                over = []
                for port in chosen:
                    clock_port, bar = budgets[port]
                    insertion = mean_insertion(tree, clock_port, path) * (1 if direction == "input" else -1)
                    arc = arcs[(port, kind, clock_port)]
                    total = arc + insertion
                    if total > bar:
                        over.append(port)
                    if worst is None or bar - total < worst[5]:
                        worst = (port, arc, insertion, total, bar, bar - total)
                port, arc, insertion, total, bar, margin = worst
                lines.append(f"{view:<10} {group:<8} {label:<6} {len(chosen):>5}  {port:<16} "
                             f"{arc:>7.1f} {insertion:>7.1f} {total:>7.1f} {bar:>8.3f} {margin:>8.1f}")
                if over:
                    failed = True
                    lines.append(f"{'':<10} {len(over)} over the bar: {' '.join(over[:8])}")
    lines.append("")
    lines.append("Insertion delay range of each view:")
    lines += [f"  {line}" for line in ranges]
    lines.append(f"Left out as unread inputs ({shown(arguments.config)}): {len(unread)} ports")
    if arguments.lef:
        lines.append("")
        failed |= check_lef(arguments.lef, lines)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "cgp_func.sdc"))
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--config", default=str(ROOT / "signoff" / "cgp.toml"))
    parser.add_argument("--ports", nargs="+", default=PORT_GROUPS)
    parser.add_argument("--transition", type=float, default=TRANSITION_PS)
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "views.txt"))
    arguments = parser.parse_args()

    return report.run("Hand-off views", arguments.report,
                      lambda lines: check(arguments, lines),
                      errors=(KeyError, tomllib.TOMLDecodeError,))


if __name__ == "__main__":
    sys.exit(main())
