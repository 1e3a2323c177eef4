#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_spares.py
# Spare-cell clusters of a final layout against their plan
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import report
from report import CheckError

ROOT = Path(__file__).resolve().parent.parent

REGISTER = re.compile(r"^(SDFH|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
# Cells that pass a signal on unchanged, as clock and scan paths hold them
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
SPARE_PREFIX = "spare_"
CLOCK_PORTS = ("clk", "hclk")
KINDS = ("gate", "flop", "tie", "source", "source_high")


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            if not size or not kind:
                raise CheckError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": " ".join(kind.group(1).split()), "pins": pins}
    if not masters:
        raise CheckError("no macros in the LEF files")
    return masters


def cell_lefs(folder):
    paths = sorted(Path(folder).glob("asap7sc7p5t_*.lef")) + sorted(Path(folder).glob("fake*.lef"))
    if not paths:
        raise CheckError(f"no cell LEF in {folder}")
    return paths


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_layout(path, with_nets=True):
    if not Path(path).exists():
        raise CheckError(f"no DEF {path}")
    layout = {"components": {}, "rows": [], "nets": {}, "die": None, "scale": None}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and with_nets:
                    section = "NETS"
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if ";" not in line:
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", text)
                if not match:
                    raise CheckError(f"{path}: unparsed component: {text[:80]}")
                place = PLACEMENT.search(text)
                layout["components"][match.group(1)] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None}
                continue

            # Connections run from the net's name to its first property
            if words[0] == "-":
                statement = [words[1], line.split(None, 2)[2] if len(words) > 2 else ""]
            elif statement:
                statement.append(line)
            else:
                continue
            text = " ".join(statement[1:])
            cut = min((index for index in (text.find("+"), text.find(";")) if index >= 0), default=-1)
            if cut < 0:
                continue
            layout["nets"][statement[0]] = CONNECTION.findall(text[:cut])
            statement = []
    if layout["scale"] is None or layout["die"] is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not layout["rows"]:
        raise CheckError(f"{path}: no rows")
    if not layout["components"]:
        raise CheckError(f"{path}: no components")
    if with_nets and not layout["nets"]:
        raise CheckError(f"{path}: no nets")
    return layout


def cell_box(layout, masters, name):
    component = layout["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y, orientation = component["place"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = x / layout["scale"]
    bottom = y / layout["scale"]
    return left, bottom, left + width, bottom + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net

    def direction(self, inst, pin):
        master = self.layout["components"][inst]["master"]
        return self.masters[master]["pins"].get(pin, "INOUT")

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def drivers(self, net):
        found = []
        for inst, pin in self.layout["nets"].get(net, ()):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in self.layout["components"] and self.direction(inst, pin) == "OUTPUT":
                found.append((inst, pin))
        return found

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, ())
                if inst != "PIN" and inst in self.layout["components"] and self.direction(inst, pin) != "OUTPUT"]

    def ports(self, net):
        return [pin for inst, pin in self.layout["nets"].get(net, ()) if inst == "PIN"]

    def input_of(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        if CLOCK_GATE.match(self.master(inst)):
            inputs = ["CLK"]
        return self.pin_net.get((inst, inputs[0])) if len(inputs) == 1 else None

    # Port at the root of a net, through buffers, inverters and clock
    # gates, and whether a clock gate was passed on the way
    def root(self, net):
        gated = False
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, gated
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, gated
            if CLOCK_GATE.match(self.master(inst)):
                gated = True
            elif not PASS_CELL.match(self.master(inst)):
                return None, gated
            net = self.input_of(inst)
            if net is None:
                return None, gated
        return None, gated

    # Final loads of a net, through buffers, with the ports it reaches
    def sinks(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("PIN", port) for port in self.ports(net)]
            for inst, pin in self.loads(net):
                master = self.master(inst)
                if PASS_CELL.match(master) and not inst.startswith(SPARE_PREFIX):
                    output = [name for name, direction in self.masters[master]["pins"].items()
                              if direction == "OUTPUT"]
                    following = self.pin_net.get((inst, output[0])) if output else None
                    if following:
                        pending.append(following)
                        continue
                found.append((inst, pin))
        return found

    def scan_source(self, net):
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            inst, pin = drivers[0]
            if inst == "PIN" or not PASS_CELL.match(self.master(inst)):
                return drivers[0]
            net = self.input_of(inst)
            if net is None:
                return None
        return None


# ----------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------

def nearest(points, targets):
    found = []
    for x, y in points:
        found.append(min((abs(target[0] - x) + abs(target[1] - y), index)
                         for index, target in enumerate(targets)))
    return found


# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

def read_plan(path):
    if not Path(path).exists():
        raise CheckError(f"no plan {path}")
    plan = json.loads(Path(path).read_text())
    if not isinstance(plan.get("reach_um"), (int, float)) or not isinstance(plan.get("clusters"), list):
        raise CheckError(f"{path}: no reach_um or clusters")
    if not plan["clusters"]:
        raise CheckError(f"{path}: no clusters")
    names = set()
    for cluster in plan["clusters"]:
        for item in ("name", "unit", "x_um", "y_um", "cells"):
            if item not in cluster:
                raise CheckError(f"{path}: cluster without {item}")
        sources = [cell for cell in cluster["cells"] if cell["kind"].startswith("source")]
        if not sources:
            raise CheckError(f"{path}: cluster {cluster['name']} has no tie source")
        for cell in cluster["cells"]:
            if not cell["name"].startswith(SPARE_PREFIX) or cell["name"] in names:
                raise CheckError(f"{path}: cell name {cell['name']} is not a new spare_ name")
            if cell["kind"] not in KINDS:
                raise CheckError(f"{path}: cell {cell['name']} of unknown kind {cell['kind']}")
            if cell["kind"] == "flop" and cell.get("clock") not in CLOCK_PORTS:
                raise CheckError(f"{path}: flop {cell['name']} has no clock of {CLOCK_PORTS}")
            names.add(cell["name"])
    return plan


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def check(arguments, lines):
    plan = read_plan(arguments.plan)
    masters = read_masters(cell_lefs(arguments.lef_dir))
    layout = read_layout(arguments.def_file)
    netlist = Netlist(layout, masters)
    components = layout["components"]
    faults = defaultdict(list)

    planned = {cell["name"]: (cluster, cell) for cluster in plan["clusters"] for cell in cluster["cells"]}
    extra = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in planned)
    faults["spare in the DEF but not in the plan"] += extra

    by_unit = Counter()
    by_kind = Counter()
    centroids = {}
    cluster_cells = {cluster["name"]: cluster["cells"] for cluster in plan["clusters"]}
    for cluster in plan["clusters"]:
        boxes = []
        for cell in cluster["cells"]:
            name = cell["name"]
            component = components.get(name)
            if component is None:
                faults["planned spare missing"].append(name)
                continue
            if component["master"] != cell["master"]:
                faults["spare of another master"].append(f"{name} {component['master']}")
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']} ({name})")
            if component["place"] is None:
                faults["spare not placed"].append(name)
                continue
            boxes.append(cell_box(layout, masters, name))
            by_unit[cluster["unit"]] += 1
            by_kind[cell["kind"]] += 1
        if boxes:
            centroids[cluster["name"]] = (sum(centre(box)[0] for box in boxes) / len(boxes),
                                          sum(centre(box)[1] for box in boxes) / len(boxes))

        # Tie nets and open outputs
        tie_cells = [cell["name"] for cell in cluster["cells"] if cell["kind"].startswith("source")]
        for cell in cluster["cells"]:
            name = cell["name"]
            if name not in components:
                continue
            pins = masters[components[name]["master"]]["pins"]
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            tied = {"gate": inputs, "flop": ["D"]}.get(cell["kind"], [])
            for pin in tied:
                net = netlist.pin_net.get((name, pin))
                drivers = netlist.drivers(net) if net else []
                if (len(drivers) != 1 or drivers[0][0] == "PIN"
                        or not TIE_CELL.match(netlist.master(drivers[0][0]))):
                    faults["input not on a tie net"].append(f"{name}/{pin}")
                elif drivers[0][0] not in tie_cells:
                    faults["input tied from outside its cluster"].append(f"{name}/{pin}")
            for pin in outputs:
                net = netlist.pin_net.get((name, pin))
                if net is None:
                    continue
                loads = netlist.sinks(net)
                if cell["kind"] == "flop":
                    wrong = [load for load in loads if not (load[0] != "PIN" and load[1] == "SI")
                             and not (load[0] == "PIN" and load[1].startswith("scan_out"))]
                elif cell["kind"].startswith("source"):
                    wrong = [load for load in loads if not load[0].startswith(SPARE_PREFIX)]
                else:
                    wrong = loads
                if wrong:
                    faults["spare output with a load"].append(f"{name}/{pin} -> {wrong[0][0]}/{wrong[0][1]}")

            # Clock, scan enable and chain of a flop
            if cell["kind"] != "flop":
                continue
            net = netlist.pin_net.get((name, "CLK"))
            port, gated = netlist.root(net) if net else (None, False)
            if port != cell["clock"]:
                faults["flop clock wrong or untraced"].append(f"{name} on {port}, wanted {cell['clock']}")
            elif gated:
                faults["flop on a gated leaf"].append(name)
            net = netlist.pin_net.get((name, "SE"))
            if not net or netlist.root(net)[0] != "scan_en":
                faults["flop SE not on scan_en"].append(name)
            net = netlist.pin_net.get((name, "SI"))
            source = netlist.scan_source(net) if net else None
            if source is None:
                faults["flop SI not stitched"].append(name)
                continue
            if source[0] == "PIN":
                continue
            if source[0] == name:
                faults["flop SI on its own QN"].append(name)
                continue
            if source[1] != "QN" or not REGISTER.match(netlist.master(source[0])):
                faults["flop SI not stitched"].append(f"{name} from {source[0]}/{source[1]}")
                continue
            neighbour_net = netlist.pin_net.get((source[0], "CLK"))
            neighbour_clock = netlist.root(neighbour_net)[0] if neighbour_net else None
            if neighbour_clock != cell["clock"]:
                faults["flop in a chain of another clock"].append(f"{name} after {source[0]} on {neighbour_clock}")

    # Registers to their nearest cluster
    registers = [name for name, component in components.items()
                 if REGISTER.match(component["master"]) and not name.startswith(SPARE_PREFIX)
                 and component["place"] is not None]
    if not registers:
        raise CheckError("no registers in the DEF")
    worst = None
    if centroids:
        points = [centre(cell_box(layout, masters, name)) for name in registers]
        distances = [distance for distance, _ in nearest(points, list(centroids.values()))]
        worst = max(range(len(registers)), key=lambda index: distances[index])
        beyond = sum(1 for distance in distances if distance > plan["reach_um"])
        if beyond:
            faults["register beyond the reach"].append(f"{beyond} registers, worst {registers[worst]}")
    else:
        faults["no placed cluster"].append("every cluster")

    # Registers of each clock to the nearest spare flop of that clock
    flop_worst = {}
    clock_of = {name: netlist.root(netlist.pin_net.get((name, "CLK")))[0] for name in registers}
    for clock in CLOCK_PORTS:
        members = [name for name in registers if clock_of[name] == clock]
        flops = [point for cluster, point in centroids.items()
                 if any(cell.get("clock") == clock and cell["name"] in components for cell in cluster_cells[cluster])]
        if not members:
            continue
        if not flops:
            faults[f"no spare flop of {clock}"].append(f"{len(members)} registers")
            continue
        reached = [distance for distance, _ in nearest([centre(cell_box(layout, masters, name))
                                                        for name in members], flops)]
        flop_worst[clock] = max(reached)
        beyond = sum(1 for distance in reached if distance > plan["reach_um"])
        if beyond:
            faults[f"{clock} register beyond the reach of a {clock} flop"].append(f"{beyond} registers")

    # Report
    def row(item, value, limit=""):
        lines.append(f"{item:<44} {value:>12} {limit:>10}")

    lines.append(f"layout: {arguments.def_file}")
    lines.append(f"plan:   {arguments.plan}")
    lines.append("")
    row("item", "value", "limit")
    lines.append("-" * 68)
    row("clusters planned", f"{len(plan['clusters'])}")
    row("clusters placed", f"{len(centroids)}", f"{len(plan['clusters'])}")
    row("spare cells planned", f"{len(planned)}")
    row("spare cells found", f"{sum(by_kind.values())}", f"{len(planned)}")
    for unit in sorted(by_unit):
        row(f"spare cells of unit {unit}", f"{by_unit[unit]}")
    for kind in KINDS:
        if by_kind[kind]:
            row(f"spare cells of kind {kind}", f"{by_kind[kind]}")
    row("registers", f"{len(registers)}")
    if worst is not None:
        row("worst register to cluster (um, Manhattan)", f"{distances[worst]:.2f}", f"{plan['reach_um']:.2f}")
        lines.append(f"worst register: {registers[worst]}")
    else:
        row("worst register to cluster (um, Manhattan)", "none placed", f"{plan['reach_um']:.2f}")
    for clock, distance in flop_worst.items():
        row(f"worst {clock} register to its spare flops", f"{distance:.2f}", f"{plan['reach_um']:.2f}")
    lines.append("")
    lines.append("Not checked: the dont-touch and size-only marks, which the DEF does not hold, the routing")
    lines.append("of the tie nets, and whether a flop's leaf is the nearest ungated leaf of its clock.")
    for item, names in faults.items():
        if names:
            lines.append(f"miss: {item}: {len(names)}, first {', '.join(names[:3])}")
    return any(faults.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef-dir", default=str(ROOT / "build" / "kit" / "lef"))
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "spares.txt"))
    arguments = parser.parse_args()

    return report.run("Spare cells", arguments.report, lambda lines: check(arguments, lines),
                      errors=(KeyError, TypeError))


if __name__ == "__main__":
    sys.exit(main())
