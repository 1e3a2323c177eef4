#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_plan.py
# Spare-cell clusters of release 1.2 from the routed layout
# ----------------------------------------------------------------------

import argparse
import heapq
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_spares  # noqa: E402
from check_spares import CheckError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

# Short name, master, count, kind
GATES = [
    ("inv",   "INVx1_ASAP7_75t_L",   3, "gate"),
    ("nand2", "NAND2x1_ASAP7_75t_L", 2, "gate"),
    ("nor2",  "NOR2x1_ASAP7_75t_L",  2, "gate"),
    ("aoi21", "AOI21x1_ASAP7_75t_L", 1, "gate"),
    ("oai21", "OAI21x1_ASAP7_75t_L", 1, "gate"),
    ("aoi22", "AOI22x1_ASAP7_75t_L", 1, "gate"),
    ("oai22", "OAI22x1_ASAP7_75t_L", 1, "gate"),
    ("xor2",  "XOR2x2_ASAP7_75t_L",  1, "gate"),
    ("xnor2", "XNOR2x2_ASAP7_75t_L", 1, "gate"),
    ("buf",   "BUFx2_ASAP7_75t_L",   1, "gate"),
    ("buf4",  "BUFx4_ASAP7_75t_L",   1, "gate"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", 1, "tie"),
    ("tielo", "TIELOx1_ASAP7_75t_L", 1, "tie"),
]
FLOP          = "SDFHx1_ASAP7_75t_L"
TIE_SOURCE    = "TIELOx1_ASAP7_75t_L"
FLOPS         = 1
HCLK_FLOPS    = 2

# Registers of the control logic, which want spares at a shorter reach
CONTROL = [
    r"^u_regs\.",
    r"^u_table\.(result_|stage3)",
    r"^u_burst\.",
    r"^u_arbiter\.",
    r"^u_collector\.",
    r"^gen_thread\\?\[\d+\\?\]\.u_stack\.(pointer|count|checkpoint_valid|fe_known)",
    r"^u_context\.",
]

# Bins of the free-area map, four rows high
ROW_UM = 0.27
BIN_UM = 1.08


def unit_of(name):
    for part in name.replace("\\", "").split(".")[:-1]:
        if not re.match(r"gen_\w+\[\d+\]$", part):
            return part[2:] if part.startswith("u_") else part
    return "top"


def cluster_cells(prefix, clocks):
    cells = []
    for short, master, count, kind in GATES:
        for index in range(count):
            cells.append({"name": f"{prefix}_{short}_{index}", "master": master, "kind": kind})
    index = 0
    for clock, count in clocks:
        for _ in range(count):
            cells.append({"name": f"{prefix}_flop_{index}", "master": FLOP, "kind": "flop", "clock": clock})
            index += 1
    cells.append({"name": f"{prefix}_tie_source", "master": TIE_SOURCE, "kind": "source"})
    return cells


def cells_area(cells, masters):
    return sum(masters[cell["master"]]["size"][0] * masters[cell["master"]]["size"][1] for cell in cells)


# ----------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------

def free_map(layout, masters, halo):
    scale = layout["scale"]
    free = defaultdict(float)
    for x, y, count, step in layout["rows"]:
        left = x / scale
        right = (x + count * step) / scale
        row = int((y / scale + ROW_UM / 2) // BIN_UM)
        column = int(left // BIN_UM)
        while column * BIN_UM < right:
            span = min(right, (column + 1) * BIN_UM) - max(left, column * BIN_UM)
            free[(column, row)] += span * ROW_UM
            column += 1

    blocks = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} ({name})")
        if component["place"] is None:
            continue
        box = check_spares.cell_box(layout, masters, name)
        if master["class"].startswith("BLOCK"):
            blocks.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
            continue
        if master["class"] == "CORE SPACER":
            continue
        x, y = check_spares.centre(box)
        free[(int(x // BIN_UM), int(y // BIN_UM))] -= (box[2] - box[0]) * (box[3] - box[1])
    return free, blocks


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def plan(arguments, masters, layout):
    scale = layout["scale"]
    core = (min(row[0] for row in layout["rows"]) / scale, min(row[1] for row in layout["rows"]) / scale,
            max(row[0] + row[2] * row[3] for row in layout["rows"]) / scale,
            max(row[1] for row in layout["rows"]) / scale + ROW_UM)
    netlist = check_spares.Netlist(layout, masters)

    # Registers, their clock and their reach
    registers = []
    for name, component in sorted(layout["components"].items()):
        if not check_spares.REGISTER.match(component["master"]) or name.startswith("spare_"):
            continue
        net = netlist.pin_net.get((name, "CLK"))
        clock, gated = netlist.root(net) if net else (None, False)
        if clock not in check_spares.CLOCK_PORTS:
            raise CheckError(f"register {name} has no clock traced to {check_spares.CLOCK_PORTS}")
        control = any(re.match(pattern, name) for pattern in CONTROL)
        reach = (arguments.control_reach if control else arguments.reach) - arguments.margin
        x, y = check_spares.centre(check_spares.cell_box(layout, masters, name))
        registers.append({"name": name, "x": x, "y": y, "clock": clock, "gated": gated, "reach": reach,
                          "unit": unit_of(name), "control": control})
    if not registers:
        raise CheckError("no registers in the DEF")

    # Candidate centres away from macros, with room for a cluster around them
    base_area = cells_area(cluster_cells("spare", [("clk", FLOPS), ("hclk", HCLK_FLOPS)]), masters)
    free, blocks = free_map(layout, masters, arguments.halo)
    window = int(round(arguments.window / BIN_UM))
    candidates = []
    step = arguments.pitch
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            inside = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocks)
            if not inside:
                column, row = int(x // BIN_UM), int(y // BIN_UM)
                room = sum(max(0.0, free.get((column + dx, row + dy), 0.0))
                           for dx in range(-window, window + 1) for dy in range(-window, window + 1))
                if room >= arguments.room * base_area:
                    candidates.append((x, y))
            x += step
        y += step
    if not candidates:
        raise CheckError("no candidate centre with room for a cluster")

    # Registers that each candidate reaches
    bucket = max(register["reach"] for register in registers)
    grid = defaultdict(list)
    for index, register in enumerate(registers):
        grid[(int(register["x"] // bucket), int(register["y"] // bucket))].append(index)
    covers = []
    for x, y in candidates:
        column, row = int(x // bucket), int(y // bucket)
        reached = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((column + dx, row + dy), ()):
                    register = registers[index]
                    if abs(register["x"] - x) + abs(register["y"] - y) <= register["reach"]:
                        reached.append(index)
        covers.append(reached)
    covering = defaultdict(list)
    for candidate, reached in enumerate(covers):
        for index in reached:
            covering[index].append(candidate)
    unreachable = [registers[index]["name"] for index in range(len(registers)) if not covering[index]]
    if unreachable:
        raise CheckError(f"{len(unreachable)} registers have no candidate within reach, first {unreachable[0]}")

    # Greedy cover, ties broken by position so that the plan repeats
    covered = [False] * len(registers)
    heap = [(-len(reached), candidates[index][0], candidates[index][1], index)
            for index, reached in enumerate(covers) if reached]
    heapq.heapify(heap)
    chosen = []
    while heap and not all(covered):
        count, x, y, index = heapq.heappop(heap)
        fresh = sum(1 for register in covers[index] if not covered[register])
        if fresh == 0:
            continue
        if fresh != -count:
            heapq.heappush(heap, (-fresh, x, y, index))
            continue
        for register in covers[index]:
            covered[register] = True
        chosen.append(index)

    # Each register belongs to its nearest cluster
    centres = sorted((candidates[index] for index in chosen), key=lambda point: (point[0], point[1]))
    nearest = check_spares.nearest([(register["x"], register["y"]) for register in registers], centres)
    members = defaultdict(list)
    for register, (distance, cluster) in zip(registers, nearest):
        register["distance"] = distance
        members[cluster].append(register)

    # A cluster gets flops of a clock only where an ungated register of that
    # clock lies within the reach, so that no flop hangs a long stub on a
    # far leaf. The gated stacks in the east have none.
    ungated = {}
    for clock in check_spares.CLOCK_PORTS:
        points = [(register["x"], register["y"]) for register in registers
                  if register["clock"] == clock and not register["gated"]]
        ungated[clock] = ([distance for distance, _ in check_spares.nearest(centres, points)]
                          if points else [float("inf")] * len(centres))

    width = max(2, len(str(len(centres) - 1)))
    clusters = []
    for number, (x, y) in enumerate(centres):
        units = Counter(register["unit"] for register in members[number] if register["control"])
        if not units:
            units = Counter(register["unit"] for register in members[number])
        unit = min(units, key=lambda name: (-units[name], name)) if units else "none"
        clocks = []
        if ungated["clk"][number] <= arguments.reach:
            clocks.append(("clk", FLOPS))
        if any(register["clock"] == "hclk" for register in members[number]) \
                and ungated["hclk"][number] <= arguments.reach:
            clocks.append(("hclk", HCLK_FLOPS))
        name = f"spare_{number:0{width}d}"
        clusters.append({"name": name, "unit": unit, "x_um": round(x, 3), "y_um": round(y, 3),
                         "cells": cluster_cells(name, clocks)})
    return {"reach_um": arguments.reach, "clusters": clusters}, registers


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def summary(arguments, result, registers, masters, layout):
    cell_area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cell_area += master["size"][0] * master["size"][1]
    spare_area = sum(cells_area(cluster["cells"], masters) for cluster in result["clusters"])
    kinds = Counter(cell["kind"] for cluster in result["clusters"] for cell in cluster["cells"])
    units = Counter(cluster["unit"] for cluster in result["clusters"])
    hclk = sum(1 for cluster in result["clusters"]
               if any(cell.get("clock") == "hclk" for cell in cluster["cells"]))
    worst = max(registers, key=lambda register: register["distance"])
    control = [register for register in registers if register["control"]]
    worst_control = max(control, key=lambda register: register["distance"]) if control else None

    lines = [f"Spare-cell plan from {arguments.def_file}", ""]
    lines.append(f"{'item':<44} {'value':>12}")
    lines.append("-" * 57)
    lines.append(f"{'reach (um, Manhattan)':<44} {arguments.reach:>12.2f}")
    lines.append(f"{'control reach (um, Manhattan)':<44} {arguments.control_reach:>12.2f}")
    lines.append(f"{'margin for legalization (um)':<44} {arguments.margin:>12.2f}")
    lines.append(f"{'registers':<44} {len(registers):>12}")
    lines.append(f"{'control registers':<44} {len(control):>12}")
    lines.append(f"{'hclk registers':<44} {sum(1 for r in registers if r['clock'] == 'hclk'):>12}")
    lines.append(f"{'clusters':<44} {len(result['clusters']):>12}")
    lines.append(f"{'clusters with hclk flops':<44} {hclk:>12}")
    for unit, count in sorted(units.items()):
        lines.append(f"{'clusters of unit ' + unit:<44} {count:>12}")
    for kind, count in sorted(kinds.items()):
        lines.append(f"{'cells of kind ' + kind:<44} {count:>12}")
    lines.append(f"{'spare cell area (um2)':<44} {spare_area:>12.2f}")
    lines.append(f"{'standard-cell area of the DEF (um2)':<44} {cell_area:>12.2f}")
    lines.append(f"{'spare share of standard-cell area (%)':<44} {100 * spare_area / cell_area:>12.2f}")
    # The stage clocks each flop from the nearest ungated leaf, which can
    # lie far off where every register around is behind a clock gate.
    for clock in check_spares.CLOCK_PORTS:
        leaves = [(register["x"], register["y"]) for register in registers
                  if register["clock"] == clock and not register["gated"]]
        centres = [(cluster["x_um"], cluster["y_um"]) for cluster in result["clusters"]
                   if any(cell.get("clock") == clock for cell in cluster["cells"])]
        if not leaves or not centres:
            continue
        distances = [distance for distance, _ in check_spares.nearest(centres, leaves)]
        far = sum(1 for distance in distances if distance > arguments.reach)
        lines.append(f"{'ungated ' + clock + ' leaf, worst from a cluster (um)':<44} {max(distances):>12.2f}")
        lines.append(f"{'clusters with it beyond the reach':<44} {far:>12}")
    without = sum(1 for cluster in result["clusters"]
                  if not any(cell.get("clock") == "clk" for cell in cluster["cells"]))
    lines.append(f"{'clusters without a clk flop':<44} {without:>12}")
    lines.append(f"{'worst register to cluster centre (um)':<44} {worst['distance']:>12.2f}")
    lines.append(f"worst register: {worst['name']}")
    if worst_control:
        lines.append(f"{'worst control register to centre (um)':<44} {worst_control['distance']:>12.2f}")
        lines.append(f"worst control register: {worst_control['name']}")
    return lines


# The stage reads the plan as one Tcl dict. Every name and master is a
# plain word, so the lists need no quoting.
def tcl_plan(result):
    clusters = []
    for cluster in result["clusters"]:
        cells = []
        for cell in cluster["cells"]:
            cells.append("{" + " ".join(f"{key} {value}" for key, value in cell.items()) + "}")
        clusters.append("    {" + f"name {cluster['name']} unit {cluster['unit']} x_um {cluster['x_um']} "
                        f"y_um {cluster['y_um']} cells " + "{\n        " + "\n        ".join(cells) + "}}")
    return (f"set spare_plan [dict create reach_um {result['reach_um']} clusters {{\n"
            + "\n".join(clusters) + "\n}]\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=str(ROOT / "build" / "kit" / "lef"))
    parser.add_argument("--reach", type=float, default=23.8)
    parser.add_argument("--control-reach", type=float, default=11.9)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--pitch", type=float, default=2.16)
    parser.add_argument("--window", type=float, default=3.24)
    parser.add_argument("--room", type=float, default=4.0)
    parser.add_argument("--halo", type=float, default=2.16)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    try:
        masters = check_spares.read_masters(check_spares.cell_lefs(arguments.lef_dir))
        layout = check_spares.read_layout(arguments.def_file)
        result, registers = plan(arguments, masters, layout)
    except (CheckError, OSError, ValueError) as error:
        print(f"spare_plan.py: {error}", file=sys.stderr)
        return 1
    lines = summary(arguments, result, registers, masters, layout)

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    if arguments.tcl:
        Path(arguments.tcl).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.tcl).write_text(tcl_plan(result))
    if arguments.report:
        Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
