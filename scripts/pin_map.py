#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_map.py
# Pin map by edge from a DEF
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

EDGE_ORDER = ["North", "South", "West", "East"]
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class Miss(Exception):
    pass


def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_pins(path):
    units = None
    die = None
    pins = []
    declared = None
    section = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif re.match(r"PINS \d+ ;", line):
                    declared = int(words[1])
                    section = True
                continue
            if line.startswith("END PINS"):
                break
            header = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)$", line)
            if header:
                pins.append({"name": header.group(1), "use": "SIGNAL", "shapes": []})
                rest = header.group(3)
            elif not pins:
                raise Miss("line %d: %s" % (number, line.strip()))
            else:
                rest = line
            use = re.search(r"\+ USE (\w+)", rest)
            if use:
                pins[-1]["use"] = use.group(1)
            shape = re.search(r"\+ LAYER (\S+)(?: \S+ \d+)* " + POINT + r" " + POINT, rest)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r" (\w+)", rest)
            if shape:
                pins[-1]["shapes"].append([shape.group(1)] + [int(value) for value in shape.group(2, 3, 4, 5)])
            elif place:
                if not pins[-1]["shapes"]:
                    raise Miss("line %d: placement before any shape" % number)
                x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                for item in pins[-1]["shapes"]:
                    if len(item) == 5:
                        x1, y1 = orient(item[1], item[2], orientation)
                        x2, y2 = orient(item[3], item[4], orientation)
                        item[1:] = [x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2), "placed"]
            elif not header and not re.fullmatch(r"\s*\+ (PORT|DIRECTION \w+|USE \w+|SPECIAL)\s*;?\s*", line):
                raise Miss("line %d is not understood: %s" % (number, line.strip()))
    if units is None or die is None:
        raise Miss("no UNITS or DIEAREA line")
    if declared is None:
        raise Miss("no PINS section")
    if not section or len(pins) != declared:
        raise Miss("PINS declares %d pins, %d read" % (declared, len(pins)))
    for pin in pins:
        if not pin["shapes"] or any(len(item) != 6 for item in pin["shapes"]):
            raise Miss("pin %s has a shape without a placement" % pin["name"])
    return units, die, pins


def edge_of(pin, units, die):
    layer, x1, y1, x2, y2, _ = pin["shapes"][0]
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    distance = {"West": x - die[0], "East": die[2] - x, "South": y - die[1], "North": die[3] - y}
    edge = min(distance, key=distance.get)
    if distance[edge] > units:
        raise Miss("pin %s at (%.3f, %.3f) is more than 1 um inside the die"
                   % (pin["name"], x / units, y / units))
    along = (x - die[0]) if edge in ("North", "South") else (y - die[1])
    return edge, layer, along / units


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    runs = []
    for bit in bits:
        if runs and runs[-1][1] == bit + 1:
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join("%d:%d" % (high, low) if high != low else "%d" % high for high, low in runs)


def simple_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    return [rule, text[0], rule] + text[1:] + [rule]


def signal_table(units, die, pins):
    ports = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, along = edge_of(pin, units, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        entry = ports.setdefault((edge, base, layer), {"bits": [], "along": []})
        entry["along"].append(along)
        if bit is not None:
            entry["bits"].append(bit)
    rows = []
    for (edge, base, layer), entry in ports.items():
        name = "%s[%s]" % (base, bit_ranges(entry["bits"])) if entry["bits"] else base
        rows.append((EDGE_ORDER.index(edge), min(entry["along"]), edge, name, layer,
                     len(entry["along"]), max(entry["along"])))
    rows.sort()
    table = [("Edge", "Port", "Layer", "Pins", "From (um)", "To (um)")]
    for _, low, edge, name, layer, count, high in rows:
        table.append((edge, "``%s``" % name, layer, str(count), "%.3f" % low, "%.3f" % high))
    lines = simple_table(table)
    totals = {}
    for _, _, edge, _, layer, count, _ in rows:
        totals[(edge, layer)] = totals.get((edge, layer), 0) + count
    summary = ", ".join("%s %d on %s" % (edge, count, layer)
                        for (edge, layer), count in sorted(totals.items(), key=lambda item: EDGE_ORDER.index(item[0][0])))
    return lines, summary


def supply_table(units, die, pins):
    table = [("Net", "Layer", "Straps", "Width (um)", "First x (um)", "Last x (um)", "Pitch (um)")]
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for layer, x1, y1, x2, y2, _ in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x1, x2))
        for layer, spans in sorted(by_layer.items()):
            centres = sorted((x1 + x2) / 2 / units for x1, x2 in spans)
            widths = {round((x2 - x1) / units, 3) for x1, x2 in spans}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            pitch = "%.2f" % steps.pop() if len(steps) == 1 else ("-" if not steps else "varies")
            width = "%.3f" % widths.pop() if len(widths) == 1 else "varies"
            table.append((pin["name"], layer, str(len(centres)), width,
                          "%.3f" % centres[0], "%.3f" % centres[-1], pitch))
    if len(table) == 1:
        raise Miss("no supply pins")
    return simple_table(table)


def main():
    parser = argparse.ArgumentParser(description="Print the pin map of a DEF as reStructuredText tables")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        units, die, pins = read_pins(args.def_file)
        signals, summary = signal_table(units, die, pins)
        supplies = supply_table(units, die, pins)
    except (Miss, OSError) as error:
        sys.stderr.write("pin_map.py: %s: %s\n" % (args.def_file, error))
        return 1
    print(".. Generated by scripts/pin_map.py from %s" % os.path.basename(args.def_file))
    print(".. Signal pins: %s" % summary)
    print()
    print("\n".join(signals))
    print()
    print("\n".join(supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
