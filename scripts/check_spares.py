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
from check_scan import listed_chains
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

# The plan keeps a centre only where the free area within 3.24 um holds
# four clusters, and the stage fills the sites nearest the centre first.
# Every cell should thus land within 3.24 um of its planned centre, and the
# centroid within the plan's legalization margin of 2.16 um, so a cell may
# lie 5.40 um from the centroid.
MARGIN_UM = 2.16
WINDOW_UM = 3.24
SPREAD_UM = WINDOW_UM + MARGIN_UM

REVISION_CELL = re.compile(r"^u_regs\.g_revision\[(\d+)\]\.u_cell\.u_(high|low)$")
REVISION_MASTER = {"high": re.compile(r"^TIEHI"), "low": re.compile(r"^TIELO")}
REVISION_BITS = 8
READ_DATA = re.compile(r"^u_regs\.read_data\[(\d+)\]\$_DFFE_PP_$")
# The layout of release 1.2 reaches each read_data D at level 6 or 7
CONE_LEVELS = 16
CONE_CELLS = 2000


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
        self.port_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
                else:
                    self.port_net[pin] = net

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

    # The DEF gives ports no direction here, so of the ports on a chain
    # net only scan_in is taken as a driver.
    def chain_drivers(self, net):
        found = []
        for inst, pin in self.layout["nets"].get(net, ()):
            if inst == "PIN":
                if pin.startswith("scan_in"):
                    found.append(("PIN", pin))
            elif inst in self.layout["components"] and self.direction(inst, pin) == "OUTPUT":
                found.append((inst, pin))
        return found

    # Flops of a chain in shift order, or the reason it cannot be traced
    def chain(self, number):
        net = self.port_net.get(f"scan_out[{number}]")
        if net is None:
            return None, f"chain {number}: no port scan_out[{number}]"
        flops = []
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.chain_drivers(net)
            if len(drivers) != 1:
                return None, f"chain {number}: net {net} has {len(drivers)} drivers"
            inst, pin = drivers[0]
            if inst == "PIN":
                if pin != f"scan_in[{number}]":
                    return None, f"chain {number}: starts at port {pin}"
                flops.reverse()
                return flops, None
            master = self.master(inst)
            if PASS_CELL.match(master):
                net = self.input_of(inst)
            elif REGISTER.match(master) and pin == "QN":
                flops.append(inst)
                net = self.pin_net.get((inst, "SI"))
            else:
                return None, f"chain {number}: {inst}/{pin} drives the chain"
            if net is None:
                return None, f"chain {number}: {inst} has no input net"
        return None, f"chain {number}: loops at net {net}"

    # Register pins in the forward cone of a net, with the level at which
    # each is first reached, and whether the cone ended within the bounds
    def cone(self, net, levels, limit):
        reached = {}
        seen = set()
        frontier = [net]
        for level in range(1, levels + 1):
            following = []
            for net in frontier:
                for inst, pin in self.loads(net):
                    master = self.master(inst)
                    if REGISTER.match(master):
                        reached.setdefault((inst, pin), level)
                        continue
                    if (inst in seen or CLOCK_GATE.match(master)
                            or not self.masters[master]["class"].startswith("CORE")):
                        continue
                    seen.add(inst)
                    following += [self.pin_net[(inst, output)]
                                  for output, direction in self.masters[master]["pins"].items()
                                  if direction == "OUTPUT" and (inst, output) in self.pin_net]
            if len(seen) > limit:
                return reached, False
            frontier = following
            if not frontier:
                return reached, True
        return reached, False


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
# Chain record and revision
# ----------------------------------------------------------------------

def read_chains(path):
    if path is None:
        raise CheckError("no chain record given (--chains)")
    if not Path(path).exists():
        raise CheckError(f"no chain record {path}")
    chains = listed_chains(path)
    if not chains:
        raise CheckError(f"{path}: no chains")
    return chains


def read_revision(value):
    if value is None:
        raise CheckError("no revision given (--revision)")
    revision = int(value, 0)
    if not 0 <= revision < 1 << REVISION_BITS:
        raise CheckError(f"revision {value} does not fit in {REVISION_BITS} bits")
    return revision


# Spares that a metal change put to use, from the used_spare lines of its
# change record. Every other kind of line is left to other readers.
def read_used(path):
    if path is None:
        return {}
    if not Path(path).exists():
        raise CheckError(f"no change record {path}")
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] != "used_spare":
            continue
        if len(words) != 6:
            raise CheckError(f"{path}:{number}: used_spare takes five fields, not {len(words) - 1}")
        name, master, function, net, distance = words[1:]
        if name in used:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        try:
            distance = float(distance)
        except ValueError:
            raise CheckError(f"{path}:{number}: distance {distance} is not a number") from None
        used[name] = {"master": master, "function": function, "net": net, "distance": distance}
    if not used:
        raise CheckError(f"{path}: no used_spare lines")
    return used


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

def check_chains(netlist, record, planned, used, faults):
    components = netlist.layout["components"]
    ports = set()
    for port in netlist.port_net:
        match = re.match(r"^scan_out\[(\d+)\]$", port)
        if match:
            ports.add(int(match.group(1)))
    if ports != set(record):
        faults["chains of the DEF and the record differ"].append(
            f"DEF {sorted(ports)}, record {sorted(record)}")

    # Layout chains against their record lines
    position = {}
    clocks = {}
    for number in sorted(record):
        flops, problem = netlist.chain(number)
        if problem:
            faults["chain not traced"].append(problem)
            continue
        count, first, last = record[number]
        plain = [name.replace("\\", "") for name in flops]
        if not flops or (len(flops), plain[0], plain[-1]) != (count, first, last):
            faults["chain differs from its record"].append(
                f"chain {number}: {len(flops)} flops in the DEF, {count} in the record")
        found = Counter(netlist.root(netlist.pin_net.get((name, "CLK")))[0]
                        for name in flops if not name.startswith(SPARE_PREFIX))
        if len(found) == 1 and None not in found:
            clocks[number] = next(iter(found))
        else:
            faults["chain of mixed or untraced clocks"].append(f"chain {number}: {dict(found)}")
        for index, name in enumerate(flops):
            position[name] = (number, index, flops)

    # Spare flops and their neighbours
    linked = 0
    for name, (_, cell) in planned.items():
        if cell["kind"] != "flop" or name not in components:
            continue
        if name not in position:
            faults["flop not in a chain of the record"].append(name)
            continue
        number, index, flops = position[name]
        if clocks.get(number) != cell["clock"]:
            faults["flop in a chain of another clock"].append(
                f"{name} in chain {number} of {clocks.get(number)}")
            continue
        following = (flops[index + 1], "SI") if index + 1 < len(flops) else ("PIN", f"scan_out[{number}]")
        net = netlist.pin_net.get((name, "QN"))
        sinks = netlist.sinks(net) if net else []
        # A used flop drives logic besides its next scan link
        if name in used:
            stitched, item = following in sinks, "used flop QN not on the next SI"
        else:
            stitched, item = sinks == [following], "flop QN not on the next SI alone"
        if not stitched:
            faults[item].append(f"{name} drives {', '.join('/'.join(sink) for sink in sinks) or 'nothing'}")
            continue
        preceding = (flops[index - 1], "QN") if index else ("PIN", f"scan_in[{number}]")
        net = netlist.pin_net.get((name, "SI"))
        source = netlist.scan_source(net) if net else None
        if source != preceding:
            faults["flop SI not from the previous flop"].append(
                f"{name} from {'/'.join(source) if source else 'nothing'}")
            continue
        linked += 1
    return linked, clocks


# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

def scan_link(load):
    return load[1].startswith("scan_out") if load[0] == "PIN" else load[1] == "SI"


# Every input driven, and a load besides the scan link, on the recorded net
def check_used(netlist, name, cell, entry, faults):
    pins = netlist.masters[netlist.master(name)]["pins"]
    for pin in sorted(pin for pin, direction in pins.items() if direction == "INPUT"):
        net = netlist.pin_net.get((name, pin))
        if not net or not netlist.drivers(net):
            faults["used spare input undriven"].append(f"{name}/{pin}")
    net = output_net(netlist, name)
    loads = netlist.sinks(net) if net else []
    if cell["kind"] == "flop":
        loads = [load for load in loads if not scan_link(load)]
    if not loads:
        faults["used spare output without a load"].append(f"{name} on {net or 'no net'}")
    if net != entry["net"]:
        faults["used spare output net differs from the record"].append(
            f"{name} on {net or 'no net'}, recorded {entry['net']}")
    if entry["master"] != cell["master"]:
        faults["used spare master differs from the record"].append(f"{name} recorded {entry['master']}")
    return len(loads)


# ----------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------

def output_net(netlist, name):
    pins = netlist.masters[netlist.master(name)]["pins"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if len(outputs) != 1:
        raise CheckError(f"{name} has {len(outputs)} outputs")
    return netlist.pin_net.get((name, outputs[0]))


def check_revision(netlist, revision, faults):
    layout = netlist.layout
    masters = netlist.masters
    cells = defaultdict(dict)
    read_data = {}
    for name, component in layout["components"].items():
        plain = name.replace("\\", "")
        match = REVISION_CELL.match(plain)
        if match:
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']} ({name})")
            cells[int(match.group(1))][match.group(2)] = name
        match = READ_DATA.match(plain)
        if match:
            read_data[(name, "D")] = int(match.group(1))
    count = sum(len(halves) for halves in cells.values())
    faults["revision cell of an unknown bit"] += [f"bit {bit}" for bit in sorted(cells) if bit >= REVISION_BITS]

    rows = []
    value = 0
    tolerance = 0.5 / layout["scale"]
    for bit in range(REVISION_BITS):
        halves = cells.get(bit, {})
        wanted = "high" if revision >> bit & 1 else "low"
        missing = [half for half in ("high", "low") if half not in halves]
        if missing:
            faults["revision cell missing"] += [f"bit {bit} u_{half}" for half in missing]
            rows.append((bit, wanted, "-", "missing", "-"))
            continue
        for half, name in halves.items():
            if not REVISION_MASTER[half].match(netlist.master(name)):
                faults["revision cell of another master"].append(f"{name} {netlist.master(name)}")

        # Pair in one row, side by side
        if any(layout["components"][name]["place"] is None for name in halves.values()):
            faults["revision cell not placed"].append(f"bit {bit}")
            pair = "unplaced"
        else:
            high = cell_box(layout, masters, halves["high"])
            low = cell_box(layout, masters, halves["low"])
            abutting = abs(high[1] - low[1]) < tolerance and (abs(high[2] - low[0]) < tolerance
                                                              or abs(low[2] - high[0]) < tolerance)
            pair = "abutting" if abutting else "apart"
            if not abutting:
                faults["revision pair not abutting in one row"].append(
                    f"bit {bit} at ({high[0]:.3f}, {high[1]:.3f}) and ({low[0]:.3f}, {low[1]:.3f})")

        # Connected half and its cone. A metal change that moves a bit to
        # the other half can leave the old output on a net without loads,
        # so only a net with a load or port counts as connected.
        nets = {half: output_net(netlist, name) for half, name in halves.items()}
        connected = [half for half in ("high", "low")
                     if nets[half] and (netlist.loads(nets[half]) or netlist.ports(nets[half]))]
        if len(connected) != 1:
            faults["revision pair without exactly one output connected"].append(
                f"bit {bit}: {len(connected)} connected")
            rows.append((bit, wanted, "both" if connected else "none", pair, "-"))
            continue
        half = connected[0]
        value |= (half == "high") << bit
        if half != wanted:
            faults["revision bit on the wrong tie cell"].append(f"bit {bit} on u_{half}, wanted u_{wanted}")
        reached, complete = netlist.cone(nets[half], CONE_LEVELS, CONE_CELLS)
        bits = {}
        for pin, level in reached.items():
            if pin in read_data:
                bits[read_data[pin]] = level
        if not complete:
            faults["revision cone beyond the search bounds"].append(f"bit {bit}")
        if bit not in bits:
            faults["revision net not reaching its read_data D"].append(f"bit {bit} from {nets[half]}")
        others = sorted(other for other in bits if other != bit)
        if others:
            faults["revision net reaching another read_data bit"].append(f"bit {bit} reaches {others}")
        reach = f"level {bits[bit]}" if bit in bits else "not reached"
        rows.append((bit, wanted, half, pair, reach))
    return count, value, rows


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def check(arguments, lines):
    plan = read_plan(arguments.plan)
    record = read_chains(arguments.chains)
    revision = read_revision(arguments.revision)
    masters = read_masters(cell_lefs(arguments.lef_dir))
    layout = read_layout(arguments.def_file)
    netlist = Netlist(layout, masters)
    components = layout["components"]
    faults = defaultdict(list)

    planned = {cell["name"]: (cluster, cell) for cluster in plan["clusters"] for cell in cluster["cells"]}
    extra = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in planned)
    faults["spare in the DEF but not in the plan"] += extra

    # Spares of the change record
    used = read_used(arguments.used)
    faults["used spare not in the plan"] += sorted(name for name in used if name not in planned)
    used_loads = {}
    unrecorded = "spare used without a used_spare line" if used else "spare output with a load"

    by_unit = Counter()
    by_kind = Counter()
    centroids = {}
    spread = (0.0, "none")
    flop_spread = (0.0, "none")
    drift = (0.0, "none")
    fanout = (0, "none", "none")
    flop_points = defaultdict(list)
    for cluster in plan["clusters"]:
        points = {}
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
            points[name] = centre(cell_box(layout, masters, name))
            by_unit[cluster["unit"]] += 1
            by_kind[cell["kind"]] += 1

        # Spread of the cells about their centroid
        if points:
            x = sum(point[0] for point in points.values()) / len(points)
            y = sum(point[1] for point in points.values()) / len(points)
            centroids[cluster["name"]] = (x, y)
            moved = abs(x - cluster["x_um"]) + abs(y - cluster["y_um"])
            drift = max(drift, (moved, cluster["name"]))
            if moved > MARGIN_UM:
                faults["centroid off its planned centre"].append(f"{cluster['name']} by {moved:.2f} um")
            for cell in cluster["cells"]:
                if cell["name"] not in points:
                    continue
                distance = abs(points[cell["name"]][0] - x) + abs(points[cell["name"]][1] - y)
                spread = max(spread, (distance, cell["name"]))
                if cell["kind"] == "flop":
                    flop_spread = max(flop_spread, (distance, cell["name"]))
                if distance > SPREAD_UM:
                    faults["spare cell far from its centroid"].append(f"{cell['name']} at {distance:.2f} um")

        # Tie nets and open outputs
        tie_cells = [cell["name"] for cell in cluster["cells"] if cell["kind"].startswith("source")]
        for name in tie_cells:
            if name in components:
                net = output_net(netlist, name)
                fanout = max(fanout, (len(netlist.loads(net)) if net else 0, cluster["name"], net or "none"))
        for cell in cluster["cells"]:
            name = cell["name"]
            if name not in components:
                continue
            pins = masters[components[name]["master"]]["pins"]
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            # A used spare is judged by its loads instead of its ties
            if name in used:
                used_loads[name] = check_used(netlist, name, cell, used[name], faults)
                tied, outputs = [], []
            else:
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
                    wrong = [load for load in loads if not scan_link(load)]
                elif cell["kind"].startswith("source"):
                    wrong = [load for load in loads if not load[0].startswith(SPARE_PREFIX)]
                else:
                    wrong = loads
                if wrong:
                    faults[unrecorded].append(f"{name}/{pin} -> {wrong[0][0]}/{wrong[0][1]}")

            # Clock and scan enable of a flop
            if cell["kind"] != "flop":
                continue
            net = netlist.pin_net.get((name, "CLK"))
            port, gated = netlist.root(net) if net else (None, False)
            if port != cell["clock"]:
                faults["flop clock wrong or untraced"].append(f"{name} on {port}, wanted {cell['clock']}")
            elif gated:
                faults["flop on a gated leaf"].append(name)
            if port in CLOCK_PORTS and name in points:
                flop_points[port].append(points[name])
            net = netlist.pin_net.get((name, "SE"))
            if not net or netlist.root(net)[0] != "scan_en":
                faults["flop SE not on scan_en"].append(name)

    linked, chain_clocks = check_chains(netlist, record, planned, used, faults)
    revision_cells, read_back, revision_rows = check_revision(netlist, revision, faults)

    # Registers to their nearest cluster
    registers = [name for name, component in components.items()
                 if REGISTER.match(component["master"]) and not name.startswith(SPARE_PREFIX)
                 and component["place"] is not None]
    if not registers:
        raise CheckError("no registers in the DEF")
    register_points = {name: centre(cell_box(layout, masters, name)) for name in registers}
    worst = None
    if centroids:
        distances = [distance for distance, _ in nearest([register_points[name] for name in registers],
                                                         list(centroids.values()))]
        worst = max(range(len(registers)), key=lambda index: distances[index])
        beyond = sum(1 for distance in distances if distance > plan["reach_um"])
        if beyond:
            faults["register beyond the reach"].append(f"{beyond} registers, worst {registers[worst]}")
    else:
        faults["no placed cluster"].append("every cluster")

    # Registers of each clock to the nearest spare flop of that clock
    # Registers behind a clock gate are measured but not judged, since a
    # spare flop takes only an ungated net and the gated units have none near
    flop_worst = {}
    gated_worst = {}
    root_of = {name: netlist.root(netlist.pin_net.get((name, "CLK"))) for name in registers}
    clock_of = {name: root_of[name][0] for name in registers}
    faults["register clock untraced"] += [name for name in registers if clock_of[name] not in CLOCK_PORTS]
    for clock in CLOCK_PORTS:
        members = [name for name in registers if clock_of[name] == clock and not root_of[name][1]]
        gated = [name for name in registers if clock_of[name] == clock and root_of[name][1]]
        if not members and not gated:
            continue
        if not flop_points[clock]:
            faults[f"no spare flop of {clock}"].append(f"{len(members) + len(gated)} registers")
            continue
        if gated:
            reached = nearest([register_points[name] for name in gated], flop_points[clock])
            index = max(range(len(gated)), key=lambda index: reached[index][0])
            gated_worst[clock] = (reached[index][0], gated[index])
        if not members:
            continue
        reached = nearest([register_points[name] for name in members], flop_points[clock])
        index = max(range(len(members)), key=lambda index: reached[index][0])
        flop_worst[clock] = (reached[index][0], members[index])
        beyond = sum(1 for distance, _ in reached if distance > plan["reach_um"])
        if beyond:
            faults[f"{clock} register beyond the reach of a {clock} flop"].append(
                f"{beyond} registers, worst {members[index]}")

    # Report
    def row(item, value, limit=""):
        lines.append(f"{item:<44} {value:>12} {limit:>10}")

    flops = sum(1 for _, cell in planned.values() if cell["kind"] == "flop")
    lines.append(f"layout: {arguments.def_file}")
    lines.append(f"plan:   {arguments.plan}")
    lines.append(f"chains: {arguments.chains}")
    if used:
        lines.append(f"change: {arguments.used}")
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
    row("worst centroid to planned centre (um)", f"{drift[0]:.2f}", f"{MARGIN_UM:.2f}")
    row("worst spare cell to its centroid (um)", f"{spread[0]:.2f}", f"{SPREAD_UM:.2f}")
    row("worst spare flop to its centroid (um)", f"{flop_spread[0]:.2f}", f"{SPREAD_UM:.2f}")
    lines.append(f"worst cell: {spread[1]}, worst flop: {flop_spread[1]}")
    if used:
        row("spare cells recorded as used", f"{len(used)}")
        used_kinds = Counter(planned[name][1]["kind"] for name in used if name in planned)
        for kind in KINDS:
            if used_kinds[kind]:
                row(f"used spare cells of kind {kind}", f"{used_kinds[kind]}")
    row("largest tie source fanout", f"{fanout[0]}")
    lines.append(f"largest fanout: {fanout[1]}, net {fanout[2]}")
    row("chains in the record", f"{len(record)}")
    for clock in CLOCK_PORTS:
        row(f"chains of {clock}", f"{sum(1 for found in chain_clocks.values() if found == clock)}")
    row("spare flops linked in a chain of their clock", f"{linked}", f"{flops}")
    row("registers", f"{len(registers)}")
    if worst is not None:
        row("worst register to cluster (um, Manhattan)", f"{distances[worst]:.2f}", f"{plan['reach_um']:.2f}")
        lines.append(f"worst register: {registers[worst]}")
    else:
        row("worst register to cluster (um, Manhattan)", "none placed", f"{plan['reach_um']:.2f}")
    for clock, (distance, name) in flop_worst.items():
        row(f"worst {clock} register to a {clock} spare flop", f"{distance:.2f}", f"{plan['reach_um']:.2f}")
        lines.append(f"worst {clock} register: {name}")
    for clock, (distance, name) in gated_worst.items():
        row(f"worst gated {clock} register to a {clock} flop", f"{distance:.2f}")
        lines.append(f"worst gated {clock} register: {name}")
    row("revision cells", f"{revision_cells}", f"{2 * REVISION_BITS}")
    row("revision read from the connected cells", f"0x{read_back:02x}", f"0x{revision:02x}")
    lines.append("")
    lines.append(f"{'bit':>3}  {'wanted':6}  {'connected':9}  {'pair':8}  read_data D")
    for bit, wanted, half, pair, reach in revision_rows:
        connected = f"u_{half}" if half in ("high", "low") else half
        lines.append(f"{bit:>3}  u_{wanted:4}  {connected:9}  {pair:8}  {reach}")
    if used:
        lines.append("")
        lines.append(f"{'used spare':24}  {'master':20}  {'function':8}  {'loads':>5}  {'um':>7}  output net")
        for name, entry in sorted(used.items()):
            loads = used_loads.get(name, "-")
            lines.append(f"{name:24}  {entry['master']:20}  {entry['function']:8}  {loads:>5}  "
                         f"{entry['distance']:7.2f}  {entry['net']}")
    lines.append("")
    lines.append("Not checked: the dont-touch and size-only marks, which the DEF does not hold, the routing")
    lines.append("of the tie nets, whether a flop's leaf is the nearest ungated leaf of its clock, the logic")
    lines.append("function of the revision cones, and the scan shift itself (check_scan.py simulates it).")
    if used:
        lines.append("Nor are the function and recorded distance of a used spare, which equivalence and the")
        lines.append("change record cover.")
    for item, names in faults.items():
        if names:
            lines.append(f"miss: {item}: {len(names)}, first {', '.join(names[:3])}")
    return any(faults.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", help="chain record of the stage that wrote the DEF")
    parser.add_argument("--revision", help="revision that the cells must read, such as 0x12")
    parser.add_argument("--used", help="change record of a metal change, whose used_spare lines are read")
    parser.add_argument("--lef-dir", default=str(ROOT / "build" / "kit" / "lef"))
    parser.add_argument("--report", default=str(ROOT / "build" / "checks" / "spares.txt"))
    arguments = parser.parse_args()

    return report.run("Spare cells", arguments.report, lambda lines: check(arguments, lines),
                      errors=(KeyError, TypeError))


if __name__ == "__main__":
    sys.exit(main())
