#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_map.py
# Release 1.3 change mapped onto the spare cells
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import check_spares  # noqa: E402
from cone_patch import MASK, Simulation, leaf_value, liberty_cells, plain, tcl_value  # noqa: E402
from gatesim import CheckError  # noqa: E402

# Layers that the change must leave as they are, and the layers that its
# new wires may use
HELD_LAYERS = ("M6", "M7", "M8", "M9")
ROUTE_LAYERS = ("M2", "M5")

# Elmore constants of doc/spares.rst, section 4.2
DRIVE_KOHM = {"x1": 5.07, "BUFx2": 2.54, "BUFx4": 1.27, "SDFHx1": 5.07}
INPUT_FF = 1.0
WIRE_KOHM_UM = 0.0323
WIRE_FF_UM = 0.1733
INTRINSIC_PS = {"inv": 8.0, "buf": 16.0, "tap": 16.0, "flop": 81.3}
GATE_PS = 13.0
WINDOW_PS = 738.5
# Repeaters of the status wire, one every this many um of Manhattan length
REPEATER_UM = 70.0
# A tap on a net with less setup slack than this goes through a buffer
# beside the net's driver, so that the net sees one input and no new wire
TAP_SLACK_PS = 300.0

BUSY = "u_arbiter.busy[{}]$_DFF_P_"
INDEX = "u_regs.request_index[{}]$_DFFE_PP_"
CORE_RESET = "u_core_reset.reset$_DFF_P_"
READ_FLOP = "u_regs.read_data[1]$_DFFE_PP_"
REVISION_LOW = "u_regs.g_revision[0].u_cell.u_low"
REVISION_HIGH = "u_regs.g_revision[0].u_cell.u_high"

# Spare masters that can take each function, and the inputs that then
# stay on the cluster's tie-low net
CAPABLE = {
    "nand2": [("NAND2x1_ASAP7_75t_L", ["A", "B"]), ("AOI21x1_ASAP7_75t_L", ["A1", "A2"]),
              ("AOI22x1_ASAP7_75t_L", ["A1", "A2"])],
    "nor2": [("NOR2x1_ASAP7_75t_L", ["A", "B"])],
    "oai21": [("OAI21x1_ASAP7_75t_L", ["A1", "A2", "B"])],
    "inv": [("INVx1_ASAP7_75t_L", ["A"])],
    "buf": [("BUFx4_ASAP7_75t_L", ["A"])],
    "tap": [("BUFx2_ASAP7_75t_L", ["A"]), ("BUFx4_ASAP7_75t_L", ["A"])],
    "flop": [("SDFHx1_ASAP7_75t_L", ["D"])],
}
OUTPUT_PIN = {"SDFHx1_ASAP7_75t_L": "QN"}


# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

def net_layers(path):
    """Metal layers that each routed net of a DEF uses."""
    layers = {}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
                layers[net] = set()
            if net is not None:
                layers[net].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", line))
    if not layers:
        raise CheckError(f"{path}: no routed nets")
    return layers


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Layout:
    def __init__(self, arguments):
        self.layout = check_spares.read_layout(arguments.def_file, with_nets=False)
        self.masters = check_spares.read_masters(check_spares.cell_lefs(arguments.lef_dir))
        self.layers = net_layers(arguments.def_file)
        self.cells = liberty_cells(arguments.lib)
        self.sim = Simulation(arguments.netlist, self.cells)
        self.netlist = self.sim.netlist
        self.loads = {}
        for name, (master, pins) in self.netlist.instances.items():
            if master not in self.cells:
                continue
            for pin, nets in pins.items():
                if pin not in self.cells[master]:
                    for net in nets:
                        self.loads.setdefault(self.netlist.resolve(net), []).append((name, pin))

    def instance(self, name):
        for candidate in (name, "\\" + name, "\\" + name + " "):
            if candidate in self.netlist.instances:
                return candidate
        raise CheckError(f"no instance {name} in the netlist")

    def position(self, name):
        component = self.layout["components"].get(def_name(plain(name)))
        if component is None or component["place"] is None:
            raise CheckError(f"no placed component {plain(name)} in the DEF")
        return check_spares.centre(check_spares.cell_box(self.layout, self.masters, def_name(plain(name))))

    def pin_net(self, name, pin):
        return self.netlist.resolve(self.netlist.instances[self.instance(name)][1][pin][0])

    def net_points(self, net):
        points = [self.position(name) for name, _ in self.loads.get(net, [])]
        driver = self.sim.driver.get(net)
        if driver and driver[0] != "port":
            points.append(self.position(driver[0]))
        return points

    def top_layer(self, net):
        layers = self.layers.get(def_name(net), self.layers.get(net))
        if layers is None:
            raise CheckError(f"net {net} is not in the DEF")
        return max(layers, key=lambda layer: int(layer[1:])) if layers else "none"

    def held(self, net):
        layers = self.layers.get(def_name(net), self.layers.get(net, set()))
        return bool(layers & set(HELD_LAYERS))


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def find_source(layout, value, leaves, near, label, net_slack=None):
    """The net of a given logic value whose wires keep off the held layers.

    With setup slack given, the net with the most slack is taken, so that
    the new load falls on the paths that can bear it. Otherwise the net
    nearest to the point is taken."""
    found = []
    for net, driver in layout.sim.driver.items():
        if driver[0] == "port":
            continue
        if layout.sim.is_leaf_cell(driver[0]) and not function_is_flop(layout, driver[0]):
            continue
        # Random patterns alone can take a rarely loaded register's D for
        # its Q, so the net must also read exactly the expected registers
        try:
            if layout.sim.value(net) != value or layout.sim.support(net) != leaves:
                continue
        except CheckError:
            continue
        if layout.held(net):
            continue
        if net_slack is not None and net not in net_slack:
            continue
        points = layout.net_points(net)
        reach = min(distance(point, near) for point in points)
        found.append((-net_slack[net] if net_slack is not None else 0.0, reach, net))
    if not found:
        raise CheckError(f"no net carries {label} off the held layers")
    return sorted(found)[0][2]


def function_is_flop(layout, name):
    return layout.sim.master(name).startswith("SDFH")


# ----------------------------------------------------------------------
# Gates of the change
# ----------------------------------------------------------------------

class Change:
    def __init__(self):
        self.gates = []

    def gate(self, function, inputs, near, label):
        """A gate of the change; inputs are net names or earlier gates."""
        net = f"eco13_net_{len(self.gates)}"
        self.gates.append({"function": function, "inputs": inputs, "near": near,
                           "net": net, "label": label})
        return net


def pair_up(items):
    """Nearest pairs first, of (net, point) items."""
    items = list(items)
    pairs = []
    while len(items) > 1:
        best = min(((distance(a[1], b[1]), i, j) for i, a in enumerate(items)
                    for j, b in enumerate(items) if i < j))
        _, i, j = best
        pairs.append((items[i], items[j]))
        items = [item for k, item in enumerate(items) if k not in (i, j)]
    return pairs, items


def build_change(layout, slack, net_slack):
    change = Change()

    # Tracker OR, from the slots' QN nets
    slots = []
    for slot in range(16):
        name = BUSY.format(slot)
        slots.append((layout.pin_net(name, "QN"), layout.position(layout.instance(name))))
    tracker = centroid([point for _, point in slots])

    level = slots
    functions = ["nand2", "nor2", "nand2"]
    for depth, function in enumerate(functions):
        pairs, rest = pair_up(level)
        if rest:
            raise CheckError("the slots do not pair up")
        level = []
        for first, second in pairs:
            near = centroid([first[1], second[1]])
            net = change.gate(function, [first[0], second[0]], near, f"slot OR level {depth + 1}")
            level.append((net, near))

    # Reset term and the register beside the tracker. The register holds
    # the bit in the RTL's polarity, so its QN carries the bit inverted.
    reset_leaf = f"leaf:{CORE_RESET}/QN"
    reset_n = find_source(layout, leaf_value(reset_leaf), frozenset([reset_leaf]), tracker,
                          "core_reset inverted")
    near = centroid([level[0][1], level[1][1]])
    next_state_n = change.gate("oai21", [level[0][0], level[1][0], reset_n], near,
                               "next state inverted, 1 in reset")
    next_state = change.gate("inv", [next_state_n], near, "next state")
    status_n = change.gate("flop", [next_state], near, "requests_outstanding")

    # Register block side. Bit 1 of the read value is the inverse of an AND
    # of read terms, and STATUS bit 1 joins it as one more term, on the
    # input with the most setup slack whose wires keep off the held layers.
    select = layout.pin_net(READ_FLOP, "D")
    select_driver = layout.sim.driver[select][0]
    read_value = layout.pin_net(select_driver, "A1")
    inverter = layout.sim.driver[read_value][0]
    terms = layout.sim.driver[layout.pin_net(inverter, "A")][0]
    if not layout.sim.master(inverter).startswith("INV") or not layout.sim.master(terms).startswith("AND"):
        raise CheckError(f"read value of bit 1 is not an inverted AND ({plain(inverter)}, {plain(terms)})")
    candidates = []
    for pin, net in layout.sim.inputs_of(terms):
        key = f"{plain(terms)}/{pin}"
        if key not in slack:
            raise CheckError(f"no slack for {key}")
        if not layout.held(net):
            candidates.append((slack[key], pin, net))
    if not candidates:
        raise CheckError(f"every input of {plain(terms)} has wires on the held layers")
    term_slack, term_pin, term = max(candidates)
    read_near = layout.position(terms)

    leaves = [f"leaf:{INDEX.format(bit)}/QN" for bit in range(5)]
    index = [~leaf_value(leaf) & MASK for leaf in leaves]
    upper = find_source(layout, index[2] | index[3], frozenset(leaves[2:4]), read_near,
                        "index bit 2 or 3", net_slack)
    top = find_source(layout, index[4], frozenset(leaves[4:5]), read_near, "index bit 4", net_slack)
    low = find_source(layout, index[0], frozenset(leaves[0:1]), read_near, "index bit 0", net_slack)
    not_one = find_source(layout, ~index[1] & MASK, frozenset(leaves[1:2]), read_near,
                          "index bit 1 inverted", net_slack)

    sources = [("core_reset inverted", reset_n, None)] + [(f"busy[{slot}] inverted", slots[slot][0], None)
                                                for slot in range(16)]
    taps = []
    for net, label in ((upper, "index bit 2 or 3"), (top, "index bit 4"), (low, "index bit 0"),
                       (not_one, "index bit 1 inverted")):
        sources.append((label, net, net_slack[net]))
        if net_slack[net] < TAP_SLACK_PS:
            net = change.gate("tap", [net], layout.position(layout.sim.driver[net][0]), f"tap of {label}")
        taps.append(net)
    upper, top, low, not_one = taps

    # Repeaters from the register to the read logic. The first sits beside
    # the register, so that its QN sees little more than its scan link.
    length = distance(near, read_near)
    count = max(1, round(length / REPEATER_UM))
    wire = change.gate("buf", [status_n], near, "status wire repeater 1")
    for step in range(1, count):
        point = (near[0] + (read_near[0] - near[0]) * step / count,
                 near[1] + (read_near[1] - near[1]) * step / count)
        wire = change.gate("buf", [wire], point, f"status wire repeater {step + 1}")
    status_n = wire

    high = change.gate("nor2", [upper, top], read_near, "index bits 4:2 all 0")
    one = change.gate("nor2", [low, not_one], read_near, "index bits 1:0 are 10")
    not_selected = change.gate("nand2", [high, one], read_near, "STATUS not selected")
    status_read = change.gate("nor2", [not_selected, status_n], read_near, "STATUS bit 1 read")
    term_n = change.gate("inv", [term], read_near, "read term, inverted")
    term_new = change.gate("nor2", [term_n, status_read], read_near, "read term with STATUS bit 1")

    rewires = [{"inst": plain(terms), "pin": term_pin, "old": term, "new": term_new}]

    # Revision bit 0 from the tie-high cell
    revision_net = layout.pin_net(REVISION_LOW, "L")
    rewires.append({"inst": REVISION_LOW, "pin": "L", "old": revision_net, "new": None})
    rewires.append({"inst": REVISION_HIGH, "pin": "H", "old": None, "new": revision_net})

    sources.append((f"read term {plain(terms)}/{term_pin}", term, term_slack))
    anchors = {"tracker": tracker, "read": read_near, "sources": sources,
               "term": f"{plain(terms)}/{term_pin}", "term_slack": term_slack}
    return change, rewires, anchors


# ----------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------

def choose_spares(change, plan, layout):
    free = []
    for cluster in plan["clusters"]:
        for cell in cluster["cells"]:
            if cell["kind"] == "gate" or cell.get("clock") == "clk":
                free.append(dict(cell, cluster=cluster["name"],
                                 point=layout.position(cell["name"])))
    used = []
    for gate in change.gates:
        options = []
        for spare in free:
            for master, pins in CAPABLE[gate["function"]]:
                if spare["master"] == master:
                    rank = [m for m, _ in CAPABLE[gate["function"]]].index(master)
                    options.append((round(distance(spare["point"], gate["near"]), 2), rank,
                                    spare["name"], spare, pins))
        if not options:
            raise CheckError(f"no free spare for {gate['function']} ({gate['label']})")
        reach, _, _, spare, pins = sorted(options, key=lambda option: option[:3])[0]
        free.remove(spare)
        # The register keeps its QN net, which also carries its scan link
        if gate["function"] == "flop":
            existing = layout.pin_net(spare["name"], "QN")
            for other in change.gates:
                other["inputs"] = [existing if net == gate["net"] else net for net in other["inputs"]]
            gate["net"] = existing
        used.append({"name": spare["name"], "master": spare["master"], "cluster": spare["cluster"],
                     "function": gate["function"], "label": gate["label"], "net": gate["net"],
                     "inputs": dict(zip(pins, gate["inputs"])),
                     "output": OUTPUT_PIN.get(spare["master"], "Y"),
                     "point": spare["point"], "distance_um": reach})
    return used


# ----------------------------------------------------------------------
# Timing estimate
# ----------------------------------------------------------------------

def stage_delay(master, function, length, loads):
    """Delay of one spare and its wire, with the Elmore model of the plan."""
    kind = master.split("_")[0] if master.startswith(("BUFx2", "BUFx4")) else "x1"
    load = loads * INPUT_FF
    wire_ff = WIRE_FF_UM * length
    intrinsic = INTRINSIC_PS.get(function, GATE_PS)
    return intrinsic + DRIVE_KOHM[kind] * (wire_ff + load) + WIRE_KOHM_UM * length * (wire_ff / 2 + load)


def estimate(used, layout, anchors):
    """Each spare's stage delay and the latest arrival at each new net."""
    rows = []
    for cell in used:
        sinks = [other["point"] for other in used if cell["net"] in other["inputs"].values()]
        if not sinks:
            sinks = [anchors["read"]]
        length = max(distance(cell["point"], sink) for sink in sinks)
        rows.append((cell, length, stage_delay(cell["master"], cell["function"], length, len(sinks))))

    # Existing nets start at 0, and the register starts the read path again
    arrival = {}
    for cell, _, delay in rows:
        inputs = [arrival.get(net, 0.0) for net in cell["inputs"].values()]
        begin = 0.0 if cell["function"] == "flop" else max(inputs)
        arrival[cell["net"]] = begin + delay
        if cell["function"] == "flop":
            anchors["tracker_ps"] = max(inputs)
    anchors["read_ps"] = arrival[used[-1]["net"]]
    return rows


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist written from the layout of release 1.2")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="spare plan of release 1.2")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--slack", required=True, help="setup slack through the read logic, by pin")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    plan = json.loads(Path(arguments.plan).read_text())
    layout = Layout(arguments)
    slack = {}
    net_slack = {}
    for line in Path(arguments.slack).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise CheckError(f"{arguments.slack}: unparsed line: {line}")
        if words[0] == "net":
            net_slack[words[1]] = float(words[3])
        else:
            slack[words[1]] = float(words[3])
    change, rewires, anchors = build_change(layout, slack, net_slack)
    used = choose_spares(change, plan, layout)
    rows = estimate(used, layout, anchors)

    reach = plan["reach_um"]
    connections = []
    for cell in used:
        for pin, net in sorted(cell["inputs"].items()):
            connections.append({"inst": cell["name"], "pin": pin, "net": net})
        if cell["function"] != "flop":
            connections.append({"inst": cell["name"], "pin": cell["output"], "net": cell["net"]})

    # Nets whose pins change: the spares' old and new input nets, their
    # outputs, and both nets of each rewired pin
    changed = set()
    for cell in used:
        for pin, net in cell["inputs"].items():
            old = layout.netlist.instances[layout.instance(cell["name"])][1].get(pin)
            if old:
                changed.add(layout.netlist.resolve(old[0]))
            changed.add(net)
        changed.add(cell["net"])
    for rewire in rewires:
        changed.update(net for net in (rewire["old"], rewire["new"]) if net)

    # The wires of every existing net of the change are taken off, so none
    # may have wires on the held layers
    existing = sorted(net for net in changed if def_name(net) in layout.layers or net in layout.layers)
    on_held = [net for net in existing if layout.held(net)]
    if on_held:
        raise CheckError(f"nets of the change with wires on {'/'.join(HELD_LAYERS)}: {', '.join(on_held)}")
    top_layers = {}
    for net in existing:
        top_layers[layout.top_layer(net)] = top_layers.get(layout.top_layer(net), 0) + 1

    mapping = {
        "held_layers": list(HELD_LAYERS),
        "route_layers": list(ROUTE_LAYERS),
        "used_spares": [{key: cell[key] for key in ("name", "master", "cluster", "function", "net",
                                                      "distance_um", "label")} for cell in used],
        "connections": connections,
        "rewires": rewires,
    }
    Path(arguments.out).write_text(json.dumps(mapping, indent=1, sort_keys=True) + "\n")
    Path(arguments.out).with_suffix(".tcl").write_text(
        "# Generated by eco/spare_map.py from the layout of release 1.2. Do not edit.\n"
        f"set spare_map {tcl_value(mapping)}\n")

    # Report
    lines = [f"layout netlist  {arguments.netlist}", f"layout          {arguments.def_file}",
             f"reach           {reach:.1f} um", f"held layers     {' '.join(HELD_LAYERS)}", ""]
    lines.append("Spares used")
    lines.append(f"  {'spare':22s} {'master':22s} {'function':8s} {'from gate':>9s} {'wire':>7s} "
                 f"{'estimate':>9s}  net / role")
    for cell, length, delay in rows:
        lines.append(f"  {cell['name']:22s} {cell['master']:22s} {cell['function']:8s} "
                     f"{cell['distance_um']:7.2f}um {length:5.1f}um {delay:7.1f}ps  "
                     f"{cell['net']} / {cell['label']}")
    over = [cell for cell in used if cell["distance_um"] > reach]
    lines.append("")
    lines.append(f"nets of the change: {len(changed)}, {len(existing)} of them existing, by top layer: "
                 + ", ".join(f"{layer} {count}" for layer, count in sorted(top_layers.items())))
    lines.append(f"spares beyond the reach of {reach:.1f} um: {len(over)}")
    for cell in over:
        lines.append(f"  {cell['name']} at {cell['distance_um']:.2f} um ({cell['label']})")

    lines += ["", "Path estimates at SS (Elmore, doc/spares.rst section 4.2)",
              f"  slots to the register's D, from the slots' QN:   {anchors['tracker_ps']:7.1f} ps",
              f"  register clock to the read term's AND input:     {anchors['read_ps']:7.1f} ps",
              f"  window of one path (period less uncertainty, setup and clock to Q): {WINDOW_PS:7.1f} ps"]
    lines.append(f"  read term taken:                                  {anchors['term']}, "
                 f"{anchors['term_slack']:.1f} ps of slack on release 1.2")
    lines += ["", "Existing nets read by the change",
              f"  {'signal':28s} {'net':14s} {'top layer':>9s} {'slack':>10s}"]
    for label, net, net_slack in anchors["sources"]:
        slack_text = f"{net_slack:8.1f}ps" if net_slack is not None else "         -"
        lines.append(f"  {label:28s} {net:14s} {layout.top_layer(net):>9s} {slack_text}")
    lines += ["", "Rewired pins"]
    for rewire in rewires:
        lines.append(f"  {rewire['inst']}/{rewire['pin']}: {rewire['old']} -> {rewire['new']}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"spare_map: {error}", file=sys.stderr)
        sys.exit(1)
