#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py
# Holds a placed DEF to the floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

EDGES = {
    "miss_": "top",
    "ev_": "bottom",
    "l2_": "left",
    "h": "right",
    "scan_": "right",
}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Miss(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for lef in Path(folder).glob("*.lef"):
        macro = None
        for line in lef.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "wires": set()}
    section = None
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Miss("no UNITS in the DEF")
    dbu = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Miss("no DIEAREA in the DEF")
    design["die"] = [int(value) / dbu for value in die.groups()]
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.MULTILINE):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))

    statements = []
    buffer = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and not buffer:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and not buffer:
            section = None
            continue
        if section is None:
            continue
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            statements.append((section, " ".join(buffer)))
            buffer = []

    for section, stripped in statements:
        if not stripped.startswith("- "):
            continue
        words = stripped.split()
        if section == "COMPONENTS":
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
            design["components"][words[1]] = (words[2], placed and (
                int(placed.group(2)) / dbu, int(placed.group(3)) / dbu, placed.group(4)))
        elif section == "PINS":
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", stripped):
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
            design["pins"][words[1]] = placed and (int(placed.group(2)) / dbu, int(placed.group(3)) / dbu)
        elif section == "NETS":
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped)
            design["nets"][words[1]] = pins
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", stripped):
                design["wires"].add(layer)
    return design


def unescape(name):
    return name.replace("\\", "")


def check(design, settings, floorplan, sizes, results):
    def require(condition, text):
        results.append(("ok  " if condition else "MISS") + "  " + text)

    die_x1, die_y1, die_x2, die_y2 = design["die"]
    margin = float(settings["core_margin"])
    core = (die_x1 + margin, die_y1 + margin, die_x2 - margin, die_y2 - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Utilization
    target = 100 * float(settings["utilization"])
    start = float(floorplan["utilization_pct"])
    require(abs(start - target) <= 0.5, f"starting utilization {start:.1f}% against {target:.1f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    require(abs(aspect - float(settings["aspect"])) <= 0.25, f"core aspect {aspect:.2f}")
    area = 0.0
    unplaced = 0
    for name, (master, placement) in design["components"].items():
        if master not in sizes:
            raise Miss(f"no LEF size for {master}")
        if not placement:
            unplaced += 1
        width, height = sizes[master]
        if not master.startswith(("FILLER", "DECAP")):
            area += width * height
    require(unplaced == 0, f"{unplaced} unplaced components")
    placed = 100 * area / core_area
    require(placed <= 85.0, f"placed utilization {placed:.1f}% (85% at most)")

    # Macros
    halo = float(settings["macro_halo"])
    gap = float(settings["stack_gap"])
    table = settings["table_master"]
    filter_master = settings["filter_master"]
    macros = {name: (master, placement) for name, (master, placement) in design["components"].items()
              if master in (table, filter_master)}
    require(sum(1 for m, _ in macros.values() if m == table) == 32, "32 table macros")
    require(sum(1 for m, _ in macros.values() if m == filter_master) == 4, "4 filter macros")
    columns = {}
    for name, (master, placement) in macros.items():
        x, y, orient = placement
        width, height = sizes[master]
        require(abs(y + height - core[3]) < 0.01 or abs(y + 2 * height + gap - core[3]) < 0.01,
                f"{unescape(name)} in the two rows at the north edge")
        require(round(x * 1000) % 1 == 0, f"{unescape(name)} on the manufacturing grid")
        if master == table:
            match = re.search(r"bank\D*(\d+)\D.*way\D*(\d+)\D.*(low|high)", unescape(name))
            if not match:
                raise Miss(f"table macro {name} has no bank, way and half")
            bank, way, half = int(match.group(1)), int(match.group(2)), match.group(3)
            column = 4 * way + bank
            expected = "MY" if column % 2 == 0 else "R0"
            require(ORIENTATIONS.get(orient) == expected,
                    f"{unescape(name)} orientation {ORIENTATIONS.get(orient)} ({expected})")
            require((half == "low") == (abs(y + height - core[3]) < 0.01),
                    f"{unescape(name)} {half} half in its row")
            columns.setdefault(column, set()).add(round(x, 3))
        # Keep-out: no row within the halo
        box = (x - halo + 0.01, y - halo + 0.01, x + width + halo - 0.01, y + height + halo - 0.01)
        for row_x1, row_y, row_x2 in design["rows"]:
            if row_y + 0.27 > box[1] and row_y < box[3] and row_x2 > box[0] and row_x1 < box[2]:
                require(False, f"row at y {row_y:.2f} inside the keep-out of {unescape(name)}")
                break
    lefts = [min(columns[c]) for c in sorted(columns)]
    require(len(columns) == 16 and all(len(columns[c]) == 1 for c in columns),
            "16 table columns of two macros")
    require(lefts == sorted(lefts), "table columns in way and bank order from west to east")

    # Pin sides
    for name, location in design["pins"].items():
        name = unescape(name)
        if not location:
            require(False, f"pin {name} unplaced")
            continue
        x, y = location
        side = min((abs(y - die_y2), "top"), (abs(y - die_y1), "bottom"),
                   (abs(x - die_x1), "left"), (abs(x - die_x2), "right"))[1]
        base = name.split("[")[0]
        if base in ("clk", "rst_n"):
            middle = (die_x1 + die_x2) / 2
            require(side == "bottom" and abs(x - middle) < 10.0, f"pin {name} at the middle of the south edge")
        elif base in ("hclk", "hresetn") or base.startswith("scan_"):
            require(side == "right", f"pin {name} on the east edge")
        else:
            expected = next((edge for prefix, edge in EDGES.items() if base.startswith(prefix)), None)
            require(expected is not None and side == expected, f"pin {name} on the {expected} edge ({side})")

    # Routing layers
    top_signal = settings["signal_layers"].split("-")[1]
    require(top_signal == "M7", f"signal layers end at {top_signal}")
    power = settings["power_layers"].split()
    require(power == ["M8", "M9"], "M8 and M9 kept for power")
    high = sorted(layer for layer in design["wires"] if int(layer[1:]) > 7)
    require(not high, f"no signal wire above M7 ({', '.join(high) or 'none'})")

    # Scan chains
    chains = int(settings["scan_chains"])
    net_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            net_of[(unescape(instance), pin)] = pins
    scan_flops = [unescape(name) for name, (master, _) in design["components"].items()
                  if master.startswith("SDFH")]
    stitched = sum(1 for flop in scan_flops if (flop, "SI") in net_of)
    require(scan_flops and stitched == len(scan_flops), f"{stitched} of {len(scan_flops)} scan inputs stitched")
    masters = {unescape(name): master for name, (master, _) in design["components"].items()}

    # Port buffers and repair buffers stand between the ports and chains.
    def through_buffers(pins, pin_in, pin_out):
        found = list(pins)
        queue = list(pins)
        seen = set()
        while queue:
            instance, pin = queue.pop()
            if pin != pin_in or instance in seen:
                continue
            seen.add(instance)
            if masters.get(instance, "").startswith(("BUF", "INV", "HB")):
                more = net_of.get((instance, pin_out), [])
                found += more
                queue += more
        return found

    for chain in range(chains):
        into = through_buffers(net_of.get(("PIN", f"scan_in[{chain}]"), []), "A", "Y")
        out = through_buffers(net_of.get(("PIN", f"scan_out[{chain}]"), []), "Y", "A")
        require(any(pin == "SI" for _, pin in into), f"scan_in[{chain}] drives a scan input")
        require(any(pin == "QN" for _, pin in out), f"scan_out[{chain}] comes from a scan flop")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--floorplan", default="build/flow/floorplan.txt")
    parser.add_argument("--kit", default=os.environ.get("KIT_DIR", "build/kit"))
    args = parser.parse_args()

    results = []
    try:
        settings = read_settings(args.settings)
        floorplan = dict(line.split(None, 1) for line in Path(args.floorplan).read_text().splitlines()
                         if line.strip())
        sizes = read_lef_sizes(Path(args.kit) / "lef")
        if not sizes:
            raise Miss(f"no LEF in {args.kit}/lef")
        design = read_def(args.def_file)
        check(design, settings, floorplan, sizes, results)
    except (OSError, KeyError, ValueError, IndexError, Miss) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2

    misses = [line for line in results if line.startswith("MISS")]
    shown = misses if misses else results[-12:]
    print("\n".join(shown))
    print(f"check_floorplan: {len(results) - len(misses)} passed, {len(misses)} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
