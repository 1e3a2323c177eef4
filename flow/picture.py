# ----------------------------------------------------------------------
# picture.py
# Floorplan picture of the final DEF by unit
# ----------------------------------------------------------------------

import collections
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# kit, def_file and out are given by klayout -rd
kit = globals()["kit"]
def_file = globals()["def_file"]
out = globals()["out"]
# spares=1, or PICTURE_SPARES=1 in the environment, marks the spare cells
show_spares = str(globals().get("spares", os.environ.get("PICTURE_SPARES", "0"))) not in ("", "0")
# gates=1, or PICTURE_GATES=1, marks the macro clock gates and their buffers
show_gates = str(globals().get("gates", os.environ.get("PICTURE_GATES", "0"))) not in ("", "0")
# used=<change record>, or PICTURE_USED, marks the spares that a metal
# change used and draws the nets that it rerouted
used_record = str(globals().get("used", os.environ.get("PICTURE_USED", "")))


# klayout exits with 0 on a SystemExit that carries a message
def fail(message):
    sys.stderr.write("picture.py: %s\n" % message)
    sys.exit(1)


IMAGE_WIDTH = 1100
LEVELS      = 12
FANOUT_CAP  = 256

# Font 0 of the viewer is a bitmap font of fixed pixel size
CHAR_PX     = 7.2
LINE_PX     = 12
TICK_PX     = 6
PAD_PX      = 6

UNIT_COLORS = [
    ("u_stack",        0x4E79A7),
    ("u_table",        0xE15759),
    ("u_collector",    0x59A14F),
    ("u_arbiter",      0xF28E2B),
    ("u_burst",        0xB07AA1),
    ("u_filter",       0xD4A017),
    ("u_regs",         0x76B7B2),
    ("u_context",      0xFF9DA7),
    ("u_event_in",     0x9C755F),
    ("u_miss_in",      0x17BECF),
    ("u_core_reset",   0x6B3FA0),
    ("u_fabric_reset", 0x2F4B7C),
]
SPARE_COLORS = [0x8CD17D, 0xBAB0AC, 0x86BCB6, 0xF1CE63, 0xD37295, 0x499894]
CLOCK_COLOR      = 0x3C3C3C
UNASSIGNED_COLOR = 0xC8C8C8
SPARE_CELL       = (0xFFE600, 0x000000)
SPARE_MARK_PX    = 5
USED_CELL        = (0xFF00FF, 0xA000A0)
USED_MARK_PX     = 5
GATE_CELL        = (0x0040FF, 0x000000)
GATE_MARK_PX     = 6
REROUTED_WIRE    = 0xFF0000
VIA_MARK_PX      = 2

TABLE_MACRO  = (0xF7CDCE, 0xB03A3C)
FILTER_MACRO = (0xF6E6B0, 0x8F6C0A)
OTHER_MACRO  = (0xE0E0E0, 0x606060)

# Port groups, first match wins. A group without a label shows each
# port's own name.
PIN_GROUPS = [
    (r"^(clk|hclk)$",      None,     0x000000),
    (r"^(rst_n|hresetn)$", None,     0x7F7F7F),
    (r"^scan_",            None,     0x2CA02C),
    (r"^ev_",              "ev_*",   0x1F77B4),
    (r"^miss_",            "miss_*", 0x17A2B8),
    (r"^l2_",              "l2_*",   0xD62728),
    (r"^h",                "h*",     0x9467BD),
]
OTHER_PIN_COLOR = 0x8C564B


# ----------------------------------------------------------------------
# Cell masters
# ----------------------------------------------------------------------

def read_masters(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    masters[name]["block"] = True
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# ----------------------------------------------------------------------
# Change record
# ----------------------------------------------------------------------

used_cells = set()
rerouted = set()
if used_record:
    if not os.path.exists(used_record):
        fail("no change record %s" % used_record)
    with open(used_record) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["used_spare"] and len(words) == 6:
                used_cells.add(words[1])
            elif words[:1] == ["rerouted_net"] and len(words) == 2:
                rerouted.add(words[1])
    if not used_cells:
        fail("%s has no used_spare lines" % used_record)

lefs = sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
lefs += sorted(glob.glob(os.path.join(kit, "lef", "fakeram*.lef")))
if not lefs:
    fail("no cell LEF under %s/lef" % kit)
masters = read_masters(lefs)


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT  = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PIN_LAYER  = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def orient_point(x, y, orientation):
    # DEF orientations applied to a point relative to the pin's origin
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


design = None
die = None
units_per_um = None
components = {}
pins = []
nets = []
cell_nets = collections.defaultdict(list)
clock_cells = set()
sections = set()
route_text = collections.defaultdict(list)

with open(def_file) as handle:
    section = None
    pin = None
    net = None
    in_connections = False
    routed_net = None
    for line in handle:
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units_per_um = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif re.match(r"(COMPONENTS|PINS|NETS) \d+", line):
                section = line.split()[0]
                sections.add(section)
            continue
        if line.startswith("END " + section):
            if section == "PINS" and pin:
                pins.append(pin)
            section = None
            continue

        if section == "COMPONENTS":
            if line.startswith("    - "):
                words = line.split()
                current = words[1]
                components[current] = {"master": words[2], "place": None}
            placed = PLACEMENT.search(line)
            if placed:
                components[current]["place"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))

        elif section == "PINS":
            if line.startswith("    - "):
                if pin:
                    pins.append(pin)
                words = line.split()
                pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "place": []}
            use = re.search(r"\+ USE (\w+)", line)
            if use:
                pin["use"] = use.group(1)
            shape = PIN_LAYER.search(line)
            if shape:
                pin["shapes"].append((shape.group(1),) + tuple(int(value) for value in shape.group(2, 3, 4, 5)))
            placed = PLACEMENT.search(line)
            if placed:
                pin["place"].append((int(placed.group(1)), int(placed.group(2)), placed.group(3)))

        elif section == "NETS":
            if rerouted and line.startswith("    - ") and line.split()[1] in rerouted:
                routed_net = line.split()[1]
            if routed_net:
                route_text[routed_net].append(line)
                if line.rstrip().endswith(";"):
                    routed_net = None
            if line.startswith("    - "):
                net = {"cells": [], "clock": False}
                nets.append(net)
                in_connections = True
                body = line[6:].split(None, 1)[1] if len(line.split()) > 2 else ""
            elif in_connections and line.lstrip().startswith("("):
                body = line
            else:
                in_connections = False
                body = ""
                if "USE " in line and re.search(r"\+ USE (CLOCK|POWER|GROUND)", line):
                    net["clock"] = True
                continue
            head = body.split(" + ")[0].split(";")[0]
            for inst, _ in CONNECTION.findall(head):
                if inst != "PIN":
                    net["cells"].append(inst)
            if " + " in body or ";" in body:
                in_connections = False
                if re.search(r"\+ USE (CLOCK|POWER|GROUND)", body):
                    net["clock"] = True

for required in ("COMPONENTS", "PINS", "NETS"):
    if required not in sections:
        fail("%s has no %s section" % (def_file, required))
if design is None or die is None or units_per_um is None:
    fail("%s has no DESIGN, DIEAREA or UNITS line" % def_file)
unknown = sorted({c["master"] for c in components.values()} - set(masters))
if unknown:
    fail("masters missing from the LEFs: %s" % " ".join(unknown[:5]))
unplaced = [name for name, c in components.items() if c["place"] is None]
if unplaced:
    fail("%d components without a placement, first %s" % (len(unplaced), unplaced[0]))
missing = sorted(used_cells - set(components))
if missing:
    fail("used spares missing from the DEF: %s" % " ".join(missing[:5]))


def placed_box(component):
    width, height = masters[component["master"]]["size"]
    x, y, orientation = component["place"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x /= units_per_um
    y /= units_per_um
    return db.DBox(x, y, x + width, y + height)


# Box grown about its centre to a visible size
def grown(box, least):
    middle = box.center()
    half_width = max(box.width(), least) / 2
    half_height = max(box.height(), least) / 2
    return db.DBox(middle.x - half_width, middle.y - half_height, middle.x + half_width, middle.y + half_height)


def at(point):
    return db.DPoint(point[0] / units_per_um, point[1] / units_per_um)


# ----------------------------------------------------------------------
# Wiring of the rerouted nets
# ----------------------------------------------------------------------

# Segments and via points of a net's regular wiring, in DEF units. A patch
# (RECT) is too small to show, and a VIRTUAL point is reached without a wire.
def route_shapes(lines):
    statement = " ".join(" ".join(lines).replace("(", " ( ").replace(")", " ) ").replace(";", " ").split())
    if " + ROUTED " not in statement:
        return None
    wiring = statement.split(" + ROUTED ", 1)[1].split(" + ")[0]
    segments = []
    vias = []
    for part in wiring.split(" NEW "):
        tokens = part.split()[1:]
        point = None
        virtual = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                following = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if point is not None and not virtual and following != point:
                    segments.append((point, following))
                point = following
                virtual = False
                index = close + 1
            elif token == "RECT":
                index = tokens.index(")", index) + 1
            elif token == "VIRTUAL":
                virtual = True
                index += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "N", "S", "E", "W", "FN", "FS", "FE", "FW") or point is None:
                index += 1
            else:
                vias.append(point)
                index += 1
    return segments, vias


wires = {}
for name in sorted(rerouted):
    if name not in route_text:
        fail("rerouted net %s is not in %s" % (name, def_file))
    shapes = route_shapes(route_text[name])
    if shapes is None:
        fail("rerouted net %s has no routing" % name)
    wires[name] = shapes


# ----------------------------------------------------------------------
# Unit of each cell
# ----------------------------------------------------------------------

def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    for part in parts[:-1]:
        if not re.match(r"gen_\w+\[\d+\]$", part):
            return part
    return None


logic = set()
for index, net in enumerate(nets):
    logic.update(net["cells"])
    if net["clock"]:
        clock_cells.update(net["cells"])
        continue
    if len(net["cells"]) > FANOUT_CAP:
        continue
    for inst in net["cells"]:
        cell_nets[inst].append(index)

unit = {}
for name in logic:
    owner = unit_of(name)
    if owner:
        unit[name] = owner
seeds = len(unit)

# Gates take the unit that most of their labelled neighbours hold, level
# by level outward from the registers and macros, so a gate follows the
# nearest registers on its fan-in and fan-out.
frontier = set(unit)
walked = []
for level in range(LEVELS):
    candidates = set()
    for inst in frontier:
        for index in cell_nets.get(inst, ()):
            for other in nets[index]["cells"]:
                if other not in unit and other not in clock_cells:
                    candidates.add(other)
    found = {}
    for inst in candidates:
        votes = collections.Counter()
        for index in cell_nets[inst]:
            for other in nets[index]["cells"]:
                if other != inst and other in unit:
                    votes[unit[other]] += 1
        if votes:
            found[inst] = max(sorted(votes), key=lambda owner: votes[owner])
    if not found:
        break
    unit.update(found)
    frontier = set(found)
    walked.append(len(found))

for name in clock_cells:
    if name not in unit:
        unit[name] = "clock tree"
for name in logic:
    if name not in unit:
        unit[name] = "unassigned"

# Spare cells are left out of the units, and many have no net at all
spare_cells = set()
if show_spares:
    spare_cells = {name for name in components if name.startswith("spare_")}
drawn = logic - spare_cells - used_cells
counts = collections.Counter(unit[name] for name in drawn if not masters[components[name]["master"]]["block"])
colors = dict(UNIT_COLORS)
spare = iter(SPARE_COLORS)
for owner in sorted(counts):
    if owner not in colors and owner not in ("clock tree", "unassigned"):
        colors[owner] = next(spare, UNASSIGNED_COLOR)
colors["clock tree"] = CLOCK_COLOR
colors["unassigned"] = UNASSIGNED_COLOR

print("%d registers and macros named by unit, %d other cells" % (seeds, len(logic) - seeds))
print("gates placed by the walk, level by level: %s" % " ".join(str(count) for count in walked))
for owner, count in counts.most_common():
    print("%-16s %7d" % (owner, count))

# Macro clock gates, each with the buffer on its gated clock
gate_groups = {}
if show_gates:
    for name in components:
        if re.search(r"\.u_macro_gate\.u_cell$", name.replace("\\", "")):
            gate_groups[name] = [name]
    if not gate_groups:
        fail("no macro clock gate (*.u_macro_gate.u_cell) in %s" % def_file)
    for net in nets:
        gates_on_net = [inst for inst in net["cells"] if inst in gate_groups]
        buffers = [inst for inst in net["cells"] if re.match(r"clkbuf_macro_gate_\d+$", inst)]
        if len(gates_on_net) == 1 and buffers:
            gate_groups[gates_on_net[0]].extend(buffers)


# ----------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------

def macro_label(name):
    clean = name.replace("\\", "")
    table = re.search(r"bank\D*(\d+)\D.*way\D*(\d+)\D.*(low|high)", clean)
    if table:
        return ["b%sw%s" % table.group(1, 2), table.group(3)], TABLE_MACRO
    filter_macro = re.search(r"u_filter\..*macro\D*?(\d+)", clean)
    if filter_macro:
        return ["f" + filter_macro.group(1)], FILTER_MACRO
    return [clean.split(".")[0]], OTHER_MACRO


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, label, color in PIN_GROUPS:
        if re.search(pattern, base):
            return label or base, color
    return base, OTHER_PIN_COLOR


die_left, die_bottom, die_right, die_top = (value / units_per_um for value in die)
signal_pins = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["shapes"] or not pin["place"]:
        fail("pin %s has no shape or placement" % pin["name"])
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    px, py, orientation = pin["place"][0]
    dx, dy = orient_point((x1 + x2) / 2, (y1 + y2) / 2, orientation)
    x = (px + dx) / units_per_um
    y = (py + dy) / units_per_um
    distance = {"W": x - die_left, "E": die_right - x, "S": y - die_bottom, "N": die_top - y}
    edge = min(distance, key=distance.get)
    if distance[edge] > 1.0:
        fail("pin %s at (%.3f, %.3f) is on no edge" % (pin["name"], x, y))
    label, color = pin_group(pin["name"])
    signal_pins.append({"name": pin["name"], "edge": edge, "x": x, "y": y, "label": label, "color": color})


# ----------------------------------------------------------------------
# Page layout
# ----------------------------------------------------------------------

# Pins of one group within this distance along an edge share one label
CLUSTER_UM = 60.0


def clusters(edge):
    along = (lambda pin: pin["x"]) if edge in "NS" else (lambda pin: pin["y"])
    groups = collections.OrderedDict()
    for pin in sorted((pin for pin in signal_pins if pin["edge"] == edge), key=along):
        groups.setdefault((pin["label"], pin["color"]), []).append(along(pin))
    result = []
    for (label, color), positions in groups.items():
        start = previous = positions[0]
        for position in positions[1:] + [None]:
            if position is None or position - previous > CLUSTER_UM:
                result.append({"at": (start + previous) / 2, "text": label, "color": color})
                start = position
            previous = position
    return sorted(result, key=lambda item: item["at"])


labels = {edge: clusters(edge) for edge in "NSEW"}


def side_chars(edge):
    return max((len(cluster["text"]) for cluster in labels[edge]), default=0)


die_width = die_right - die_left
die_height = die_top - die_bottom
left_px = PAD_PX + TICK_PX + PAD_PX + side_chars("W") * CHAR_PX + PAD_PX
right_px = PAD_PX + TICK_PX + PAD_PX + side_chars("E") * CHAR_PX + PAD_PX
scale = (IMAGE_WIDTH - left_px - right_px) / die_width
um = 1.0 / scale

legend_entries = [(owner, colors[owner], counts[owner]) for owner, _ in counts.most_common()]
if spare_cells:
    legend_entries.append(("free spare cells" if used_cells else "spare cells", SPARE_CELL,
                           len(spare_cells - used_cells)))
if used_cells:
    legend_entries.append(("used spare cells", USED_CELL, len(used_cells)))
if gate_groups:
    legend_entries.append(("macro clock gate", GATE_CELL, len(gate_groups)))
if wires:
    legend_entries.append(("rerouted nets", (REROUTED_WIRE, REROUTED_WIRE), len(wires)))
macro_styles = {macro_label(name)[1] for name, component in components.items()
                if masters[component["master"]]["block"]}
for style, string in ((TABLE_MACRO, "table macro"), (FILTER_MACRO, "filter macro"), (OTHER_MACRO, "other macro")):
    if style in macro_styles:
        legend_entries.append((string, style, None))
entry_chars = max(len(owner) + (8 if count is not None else 0) for owner, _, count in legend_entries)
column_px = 16 + entry_chars * CHAR_PX + 18
legend_columns = max(1, int((IMAGE_WIDTH - 2 * PAD_PX) // column_px))
legend_rows = -(-len(legend_entries) // legend_columns)
notes = [
    "Standard cells are coloured by unit. Registers and macros take the unit of their instance path, and every other",
    "gate takes the unit that most of the registers and macros it connects to hold, walking out at most %d levels" % LEVELS,
    "over the netlist. Table macros are labelled b<bank>w<way> with their low or high half, filter macros f<number>.",
    "Routing and the supply mesh are not drawn. The ticks on the edges are the ports.",
]
if wires:
    notes[-1] = ("Only the routing of the rerouted nets is drawn, and the supply mesh is not. The ticks on the "
                 "edges are the ports.")
if spare_cells:
    notes.append("Each spare-cell cluster is marked by a box around its cells, at least %d pixels wide."
                 % SPARE_MARK_PX)
if used_cells:
    notes.append("Each spare cell that the change used has a box of its own, at least %d pixels wide."
                 % USED_MARK_PX)
if gate_groups:
    notes.append("Each macro clock gate is marked with the clock buffer after it by a box at least %d pixels wide."
                 % GATE_MARK_PX)
if wires:
    notes.append("The rerouted nets are drawn as their routed segments, one pixel wide, with a dot at each via.")

top_px = PAD_PX + LINE_PX + PAD_PX + TICK_PX + PAD_PX + LINE_PX
bottom_labels_px = PAD_PX + TICK_PX + PAD_PX + LINE_PX
legend_px = PAD_PX * 2 + legend_rows * (LINE_PX + 4) + PAD_PX + len(notes) * LINE_PX + PAD_PX
image_height = int(round(top_px + die_height * scale + bottom_labels_px + legend_px))

view_box = db.DBox(die_left - left_px * um, die_bottom - (bottom_labels_px + legend_px) * um,
                   die_left - left_px * um + IMAGE_WIDTH * um, die_top + top_px * um)


# ----------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------

layout = db.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("picture")
layers = []


def layer(fill, frame=None, width=0, is_text=False):
    index = layout.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame if frame is not None else fill, width, is_text))
    return top.shapes(index)


def text(shapes, string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignBottom):
    item = db.DText(string, db.DTrans(db.DVector(x, y)))
    item.halign = halign
    item.valign = valign
    shapes.insert(item)


layer(0xF4F4F4, 0x9A9A9A, 1).insert(db.DBox(die_left, die_bottom, die_right, die_top))

cell_shapes = {owner: layer(colors[owner]) for owner in colors}
for name in drawn:
    component = components[name]
    if masters[component["master"]]["block"]:
        continue
    cell_shapes[unit[name]].insert(placed_box(component))

macro_fill = {}
label_text = layer(0x000000, is_text=True)
for name, component in sorted(components.items()):
    master = masters[component["master"]]
    if not master["block"]:
        continue
    lines, style = macro_label(name)
    if style not in macro_fill:
        macro_fill[style] = layer(style[0], style[1], 1)
    box = placed_box(component)
    macro_fill[style].insert(box)
    middle = box.center()
    for row, string in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - row) * LINE_PX * um
        text(label_text, string, middle.x, middle.y + offset, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

# Rerouted wires, one pixel wide, under the spare marks
if wires:
    wire_shapes = layer(REROUTED_WIRE)
    for segments, vias in wires.values():
        for start, end in segments:
            wire_shapes.insert(db.DPath([at(start), at(end)], um))
        for point in vias:
            wire_shapes.insert(grown(db.DBox(at(point), at(point)), VIA_MARK_PX * um))
    print("%d rerouted nets, %d segments, %d vias" % (len(wires), sum(len(wire[0]) for wire in wires.values()),
                                                      sum(len(wire[1]) for wire in wires.values())))

# Spare clusters, each box grown to a visible size around its cells
if spare_cells:
    spare_groups = collections.defaultdict(list)
    for name in spare_cells:
        group = re.match(r"(spare_\d+)_", name)
        spare_groups[group.group(1) if group else name].append(name)
    spare_shapes = layer(SPARE_CELL[0], SPARE_CELL[1], 1)
    least = SPARE_MARK_PX * um
    for group, names in sorted(spare_groups.items()):
        boxes = [placed_box(components[name]) for name in names]
        spare_shapes.insert(grown(db.DBox(min(box.left for box in boxes), min(box.bottom for box in boxes),
                                          max(box.right for box in boxes), max(box.top for box in boxes)), least))
    print("%d spare cells in %d clusters" % (len(spare_cells), len(spare_groups)))

# Used spares over their clusters
if used_cells:
    used_shapes = layer(USED_CELL[0], USED_CELL[1], 1)
    for name in sorted(used_cells):
        used_shapes.insert(grown(placed_box(components[name]), USED_MARK_PX * um))
    print("%d used spare cells" % len(used_cells))

# Macro clock gates over all other marks
if gate_groups:
    gate_shapes = layer(GATE_CELL[0], GATE_CELL[1], 1)
    for gate in sorted(gate_groups):
        boxes = [placed_box(components[name]) for name in gate_groups[gate]]
        gate_shapes.insert(grown(db.DBox(min(box.left for box in boxes), min(box.bottom for box in boxes),
                                         max(box.right for box in boxes), max(box.top for box in boxes)),
                                 GATE_MARK_PX * um))
    print("%d macro clock gates, %d of them with a clock buffer" % (
        len(gate_groups), sum(1 for names in gate_groups.values() if len(names) > 1)))

# Ticks outward from the die edge, at least two pixels wide
tick_length = TICK_PX * um
tick_half = max(0.3, um)
pin_ticks = {}
pin_text = {}
for pin in signal_pins:
    if pin["color"] not in pin_ticks:
        pin_ticks[pin["color"]] = layer(pin["color"])
        pin_text[pin["color"]] = layer(pin["color"], is_text=True)
    x, y = pin["x"], pin["y"]
    box = {
        "N": db.DBox(x - tick_half, die_top, x + tick_half, die_top + tick_length),
        "S": db.DBox(x - tick_half, die_bottom - tick_length, x + tick_half, die_bottom),
        "W": db.DBox(die_left - tick_length, y - tick_half, die_left, y + tick_half),
        "E": db.DBox(die_right, y - tick_half, die_right + tick_length, y + tick_half),
    }[pin["edge"]]
    pin_ticks[pin["color"]].insert(box)

# Labels beside their cluster, pushed apart where two would overlap
gap = tick_length + PAD_PX * um
for edge in "NS":
    free_from = die_left - left_px * um
    for cluster in labels[edge]:
        string_width = len(cluster["text"]) * CHAR_PX * um
        x = max(cluster["at"] - string_width / 2, free_from)
        free_from = x + string_width + CHAR_PX * um
        y = die_top + gap if edge == "N" else die_bottom - gap
        valign = db.VAlign.VAlignBottom if edge == "N" else db.VAlign.VAlignTop
        text(pin_text[cluster["color"]], cluster["text"], x, y, valign=valign)
for edge in "EW":
    free_below = die_top + top_px * um
    for cluster in reversed(labels[edge]):
        y = min(cluster["at"], free_below - LINE_PX * um / 2)
        free_below = y - LINE_PX * um / 2
        if edge == "E":
            text(pin_text[cluster["color"]], cluster["text"], die_right + gap, y, valign=db.VAlign.VAlignCenter)
        else:
            text(pin_text[cluster["color"]], cluster["text"], die_left - gap, y,
                 db.HAlign.HAlignRight, db.VAlign.VAlignCenter)

# Title above, legend and notes below
macro_count = sum(1 for component in components.values() if masters[component["master"]]["block"])
title = "%s   die %.3f x %.3f um   %s standard cells   %d macros" % (
    design, die_width, die_height, format(sum(counts.values()) + len(logic & (spare_cells | used_cells)), ","),
    macro_count)
text(label_text, title, die_left, die_top + top_px * um - PAD_PX * um, valign=db.VAlign.VAlignTop)

legend_top = die_bottom - bottom_labels_px * um - PAD_PX * um
swatch = 10 * um
for number, (owner, style, count) in enumerate(legend_entries):
    column = number % legend_columns
    row = number // legend_columns
    x = die_left - left_px * um + PAD_PX * um + column * column_px * um
    y = legend_top - row * (LINE_PX + 4) * um
    if isinstance(style, tuple):
        shapes = macro_fill[style] if style in macro_fill else layer(style[0], style[1], 1)
    else:
        shapes = cell_shapes[owner]
    shapes.insert(db.DBox(x, y - swatch, x + swatch, y))
    string = owner if count is None else "%-*s %7s" % (entry_chars - 8, owner, format(count, ","))
    text(label_text, string, x + swatch + 6 * um, y - swatch / 2, valign=db.VAlign.VAlignCenter)

notes_top = legend_top - legend_rows * (LINE_PX + 4) * um - PAD_PX * um
for row, note in enumerate(notes):
    text(label_text, note, die_left - left_px * um + PAD_PX * um, notes_top - row * LINE_PX * um,
         valign=db.VAlign.VAlignTop)


# ----------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "false")
cellview = view.show_layout(layout, False)
# Text goes last so that it is drawn over the shapes
for index, fill, frame, width, is_text in sorted(layers, key=lambda item: item[4]):
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source_layer = info.layer
    node.source_datatype = info.datatype
    node.source_cellview = cellview
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(out, IMAGE_WIDTH, image_height, 0, 2, 0.5, view_box, False)

# The PNG says what made it, in a text chunk after the header
with open(out, "rb") as handle:
    data = handle.read()
note = ("Comment\0Generated by flow/picture.py from %s" % os.path.basename(def_file)).encode()
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 4 + 4 + 13 + 4
if data[12:16] != b"IHDR":
    fail("%s does not start with a PNG header" % out)
with open(out, "wb") as handle:
    handle.write(data[:header_end] + chunk + data[header_end:])
print("wrote %s, %d x %d pixels" % (out, IMAGE_WIDTH, image_height))
