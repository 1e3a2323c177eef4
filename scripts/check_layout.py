#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_layout.py
# Utilization, clocks, threshold mix, pins, macros and layers
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import report
from report import CheckError

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

# SLVT is kept to critical paths, at most 32% of the standard cells
SLVT_SHARE_LIMIT = 0.32
# The table and the request filter are built from exactly these macros
MACRO_COUNTS = {"fakeram_256x64": 32, "fakeram7_256x34": 4}
# Each interface has its pins on the edge facing its neighbour
PIN_EDGES = [
    (r"miss_", "north"),
    (r"ev_", "south"),
    (r"(clk|rst_n)$", "south"),
    (r"l2_", "west"),
    (r"(h|scan_)", "east"),
]
# North and south pins use M5, west and east pins M4
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
# M8 and M9 carry power only
TOP_SIGNAL_LAYER = 7


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    vias = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                       " ".join(kind.group(1).split()))
        for match in re.finditer(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.MULTILINE))
    return masters, vias


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.MULTILINE | re.DOTALL)
    return match.group(1) if match else None


def read_def(path):
    if not Path(path).exists():
        raise CheckError(f"no DEF {path}")
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.MULTILINE)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups())}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.MULTILINE):
        rows.append(match.groups())
    if not rows:
        raise CheckError(f"{path}: no rows")
    layout["rows"] = rows
    layout["scale"] = scale

    components = section(text, "COMPONENTS")
    if components is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    placed = []
    for statement in components.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not location:
            raise CheckError(f"{path}: component {match.group(1)} is not placed")
        placed.append((match.group(1), match.group(2), int(location.group(2)) / scale,
                       int(location.group(3)) / scale, location.group(4)))
    layout["components"] = placed

    pins = section(text, "PINS")
    if pins is None:
        raise CheckError(f"{path}: no PINS section")
    layout["pins"] = []
    for statement in pins.split(";"):
        statement = " ".join(statement.split())
        if not statement or "+ SPECIAL" in statement:
            continue
        name = re.match(r"^- (\S+) ", statement)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        location = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not name or not shape or not location:
            raise CheckError(f"{path}: unparsed or unplaced pin: {statement[:80]}")
        layout["pins"].append((name.group(1), shape.group(1),
                               tuple(int(value) / scale for value in shape.groups()[1:]),
                               int(location.group(2)) / scale, int(location.group(3)) / scale,
                               location.group(4)))

    layout["def_vias"] = {}
    vias = section(text, "VIAS")
    if vias:
        for statement in vias.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            name = re.match(r"^- (\S+)", statement)
            layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
            rule_layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if rule_layers:
                layers.update(rule_layers.groups())
            if not name or not layers:
                raise CheckError(f"{path}: unparsed via: {statement[:80]}")
            layout["def_vias"][name.group(1)] = layers

    nets = section(text, "NETS")
    if nets is None:
        raise CheckError(f"{path}: no NETS section")
    layout["nets"] = nets
    return layout


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def union_area(rectangles):
    if not rectangles:
        return 0.0
    xs = sorted({x for rect in rectangles for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rectangles if rect[0] <= left and rect[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(rect, bound):
    return (max(rect[0], bound[0]), max(rect[1], bound[1]), min(rect[2], bound[2]), min(rect[3], bound[3]))


def oriented(shape, orient):
    x1, y1, x2, y2 = shape
    corners = [(x1, y1), (x2, y2)]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
            "W": lambda x, y: (-y, x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x)}
    if orient not in turn:
        raise CheckError(f"unknown orientation {orient}")
    points = [turn[orient](x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


# ----------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------

def read_clock_report(path):
    if not Path(path).exists():
        raise CheckError(f"no clock report {path}")
    figures = {}
    current = None
    for line in Path(path).read_text().splitlines():
        heading = re.match(r"^# (latency|setup skew|hold skew) (\w+)$", line)
        if heading:
            current = (heading.group(1), heading.group(2))
            continue
        if current is None:
            continue
        kind, clock = current
        if kind == "latency" and (clock, "insertion") not in figures:
            match = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", line)
            if match:
                figures[(clock, "insertion")] = (float(match.group(1)), float(match.group(2)))
                continue
        if kind == "latency" and (clock, "spread") not in figures:
            match = re.match(r"^\s*(-?[\d.]+) skew$", line)
            if match and (clock, "insertion") in figures:
                figures[(clock, "spread")] = float(match.group(1))
        match = re.match(rf"^\s*(-?[\d.]+) {kind}$", line)
        if kind != "latency" and match:
            figures[(clock, kind)] = float(match.group(1))
    for clock in ("clk", "hclk"):
        for item in ("insertion", "spread", "setup skew", "hold skew"):
            if (clock, item) not in figures:
                raise CheckError(f"clock report {path} has no {item} of {clock}")
    return figures


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def macro_halo(settings):
    match = re.search(r"^set\s+macro_halo\s+([\d.]+)", Path(settings).read_text(), re.MULTILINE)
    if not match:
        raise CheckError(f"no macro_halo in {settings}")
    return float(match.group(1))


def check(arguments, lines):
    failures = []
    lefs = sorted((ROOT / "build" / "kit" / "lef").glob("*.lef"))
    if not lefs:
        raise CheckError("no LEF under build/kit/lef")
    masters, lef_vias = read_lef(lefs)
    layout = read_def(arguments.def_file)
    halo = macro_halo(arguments.settings)

    # Areas
    rows = layout["rows"]
    scale = layout["scale"]
    core = (min(int(row[1]) for row in rows) / scale, min(int(row[2]) for row in rows) / scale,
            max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows) / scale,
            max(int(row[2]) + int(row[4]) * int(row[6]) for row in rows) / scale)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = tap_area = macro_area = 0.0
    cells = Counter()
    macro_masters = Counter()
    halos = []
    for name, master, x, y, orient in layout["components"]:
        if master not in masters:
            raise CheckError(f"no LEF for {master} ({name})")
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
            macro_masters[master] += 1
            footprint = oriented((0, 0, width, height), orient)
            halos.append(clip((x - halo, y - halo, x + footprint[2] - footprint[0] + halo,
                               y + footprint[3] - footprint[1] + halo), core))
        elif kind == "CORE WELLTAP":
            tap_area += width * height
        elif kind == "CORE SPACER":
            continue
        else:
            cell_area += width * height
            cells[master] += 1
    blocked = union_area(halos)
    utilization = (cell_area + tap_area + macro_area) / core_area
    cell_utilization = (cell_area + tap_area) / (core_area - blocked)

    # Threshold mix
    total_cells = sum(cells.values())
    slvt_cells = sum(count for master, count in cells.items() if master.endswith("_SL"))
    if total_cells == 0:
        raise CheckError("no standard cells in the DEF")
    slvt_share = slvt_cells / total_cells
    if slvt_share > SLVT_SHARE_LIMIT:
        failures.append(f"SLVT share {100 * slvt_share:.1f}% over {100 * SLVT_SHARE_LIMIT:.0f}%")

    # Macros
    for master in sorted(set(MACRO_COUNTS) | set(macro_masters)):
        expected = MACRO_COUNTS.get(master, 0)
        if macro_masters[master] != expected:
            failures.append(f"{macro_masters[master]} instances of {master}, expected {expected}")

    # Pins
    die = layout["die"]
    pin_faults = []
    pin_sides = Counter()
    for name, layer, shape, x, y, orient in layout["pins"]:
        box = oriented(shape, orient)
        box = (x + box[0], y + box[1], x + box[2], y + box[3])
        touching = [side for side, touch in (("west", box[0] <= die[0]), ("south", box[1] <= die[1]),
                                             ("east", box[2] >= die[2]), ("north", box[3] >= die[3]))
                    if touch]
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
        if wanted is None:
            pin_faults.append(f"{name} has no edge rule")
        elif touching != [wanted]:
            pin_faults.append(f"{name} on {'/'.join(touching) or 'no edge'}, wanted {wanted}")
        elif layer != PIN_LAYERS[wanted]:
            pin_faults.append(f"{name} on {layer}, wanted {PIN_LAYERS[wanted]}")
        else:
            pin_sides[wanted] += 1
    failures += pin_faults[:10]
    if len(pin_faults) > 10:
        failures.append(f"{len(pin_faults) - 10} more pin faults")

    # Signal routing layers
    via_layers = dict(lef_vias)
    via_layers.update(layout["def_vias"])
    routed_nets = 0
    high_nets = []
    for statement in layout["nets"].split(";"):
        if "ROUTED" not in statement:
            continue
        routed_nets += 1
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        for via in re.findall(r"\)\s+([A-Za-z]\S*)", statement):
            if via in via_layers:
                layers.update(via_layers[via])
            elif not re.match(r"^(RECT|MASK|VIRTUAL|NEW)$", via):
                raise CheckError(f"unknown via {via} in the NETS section")
        numbers = [int(layer[1:]) for layer in layers if re.match(r"^M\d+$", layer)]
        if any(number > TOP_SIGNAL_LAYER for number in numbers) or any(
                not re.match(r"^(M|V)\d+$", layer) for layer in layers):
            high_nets.append(statement.split()[1] if len(statement.split()) > 1 else "?")
    if high_nets:
        failures.append(f"{len(high_nets)} signal nets above M{TOP_SIGNAL_LAYER}, "
                        f"such as {', '.join(high_nets[:3])}")

    clocks = read_clock_report(arguments.clock_report)

    # Report
    lines.append(f"The layout is read from {arguments.def_file} and the clock tree from "
                 f"{arguments.clock_report}.")
    lines.append("")
    header = f"{'figure':44}  {'value':>12}  {'limit':>10}"
    lines += [header, "-" * len(header)]

    def row(label, value, limit="-"):
        lines.append(f"{label:44}  {value:>12}  {limit:>10}")

    row("die (um)", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}")
    row("core area (um2)", f"{core_area:.0f}")
    row("standard cell area (um2)", f"{cell_area:.0f}")
    row("tap area (um2)", f"{tap_area:.0f}")
    row("macro area (um2)", f"{macro_area:.0f}")
    row(f"macros with {halo} um halos (um2)", f"{blocked:.0f}")
    row("utilization, cells, taps and macros", f"{100 * utilization:.1f}%")
    row("utilization, cells and taps outside halos", f"{100 * cell_utilization:.1f}%")
    row("standard cells", f"{total_cells}")
    row("SLVT cells", f"{slvt_cells}")
    row("SLVT share", f"{100 * slvt_share:.1f}%", f"{100 * SLVT_SHARE_LIMIT:.0f}%")
    for master, expected in MACRO_COUNTS.items():
        row(f"{master} instances", f"{macro_masters[master]}", f"{expected}")
    others = sum(count for master, count in macro_masters.items() if master not in MACRO_COUNTS)
    row("other macro instances", f"{others}", "0")
    for side in ("north", "south", "west", "east"):
        row(f"pins on the {side} edge ({PIN_LAYERS[side]})", f"{pin_sides[side]}")
    row("misplaced pins", f"{len(pin_faults)}", "0")
    if routed_nets:
        row("routed signal nets", f"{routed_nets}")
        row(f"signal nets above M{TOP_SIGNAL_LAYER}", f"{len(high_nets)}", "0")
    else:
        row("routed signal nets", "0")
    for clock in ("clk", "hclk"):
        low, high = clocks[(clock, "insertion")]
        row(f"{clock} insertion delay, SS (ps)", f"{low:.1f} to {high:.1f}")
        row(f"{clock} latency spread, SS (ps)", f"{clocks[(clock, 'spread')]:.1f}")
        row(f"{clock} setup skew, SS (ps)", f"{clocks[(clock, 'setup skew')]:.1f}")
        row(f"{clock} hold skew, SS (ps)", f"{clocks[(clock, 'hold skew')]:.1f}")
    lines.append("")
    if not routed_nets:
        lines.append("The DEF holds no routed nets, so the routing layers were not checked.")
    lines += [f"miss: {failure}" for failure in failures]
    return bool(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "layout.txt"))
    arguments = parser.parse_args()

    return report.run("Layout figures", arguments.report,
                      lambda lines: check(arguments, lines))


if __name__ == "__main__":
    sys.exit(main())
