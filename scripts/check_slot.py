#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slot.py
# Holds two releases to one slot on the chip
# ----------------------------------------------------------------------

import argparse
import sys
from collections import Counter

import report
from report import CheckError

STATUS = {"PLACED", "FIXED", "COVER"}
WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "NEW"}
EXAMPLES = 5


def read_def(path):
    sections = {"DIEAREA": [], "PINS": [], "SPECIALNETS": []}
    inside = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if inside is None:
                if words[0] == "DIEAREA":
                    sections["DIEAREA"] = words
                elif words[0] in ("PINS", "SPECIALNETS"):
                    inside = words[0]
                continue
            if words[:2] == ["END", inside]:
                if inside == "SPECIALNETS":
                    break
                inside = None
                continue
            sections[inside] += words
    for name, words in sections.items():
        if not words:
            raise CheckError(f"{path}: no {name}")
    return sections


def statements(words):
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)


# Pin statements with the placement status taken out
def read_pins(words):
    pins = []
    for tokens in statements(words):
        status = [token for token in tokens if token in STATUS]
        shape = ["@" if token in STATUS else token for token in tokens]
        pins.append((tokens[1], shape, status))
    return pins


# Special wiring as a set of segments, so that order does not count
def read_straps(words):
    segments = Counter()
    for tokens in statements(words):
        net = tokens[1]
        current = ["net"]
        for index, token in enumerate(tokens[2:], 2):
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            if token == "+" and following in WIRING:
                continue
            if token == "NEW" or (token in WIRING and tokens[index - 1] == "+"):
                segments[(net, tuple(current))] += 1
                current = []
                continue
            current.append(token)
        segments[(net, tuple(current))] += 1
    return segments


def first_difference(old, new):
    index = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
    window = slice(max(index - 3, 0), index + 4)
    return " ".join(old[window]), " ".join(new[window])


def compare_pins(lines, old, new):
    failed = False
    old_names = [pin[0] for pin in old]
    new_names = [pin[0] for pin in new]
    if old_names != new_names:
        position = next((i for i, (a, b) in enumerate(zip(old_names, new_names)) if a != b),
                        min(len(old_names), len(new_names)))
        lines.append(f"pin order differs from pin {position + 1}: "
                     f"{old_names[position:position + 1]} against {new_names[position:position + 1]}")
        failed = True
    shapes = dict((pin[0], pin[1]) for pin in new)
    moved = [pin for pin in old if pin[0] in shapes and pin[1] != shapes[pin[0]]]
    for name, shape, _ in moved[:EXAMPLES]:
        before, after = first_difference(shape, shapes[name])
        lines.append(f"  {name}: {before}  ->  {after}")
    status = sum(1 for a, b in zip(old, new) if a[0] == b[0] and a[2] != b[2])
    return failed or bool(moved), len(moved), status


def compare_straps(lines, old, new):
    only_old = old - new
    only_new = new - old
    by_layer = Counter()
    for (net, segment), count in list(only_old.items()) + list(only_new.items()):
        by_layer[(net, segment[0])] += count
    for (net, layer), count in sorted(by_layer.items()):
        lines.append(f"  {net} {layer}: {count} segments in one DEF only")
    return sum(only_old.values()) + sum(only_new.values())


def read_lef(path):
    with open(path) as handle:
        lines = Counter(line.rstrip("\n") for line in handle)
    if not any(line.startswith("MACRO ") for line in lines):
        raise CheckError(f"{path}: no MACRO")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--lef", nargs=2, required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    def check(lines):
        old, new = (read_def(path) for path in args.defs)
        old_lef, new_lef = (read_lef(path) for path in args.lef)

        outline = 0 if old["DIEAREA"] == new["DIEAREA"] else 1
        details = []
        old_pins, new_pins = read_pins(old["PINS"]), read_pins(new["PINS"])
        pins_failed, moved, status = compare_pins(details, old_pins, new_pins)
        old_straps, new_straps = read_straps(old["SPECIALNETS"]), read_straps(new["SPECIALNETS"])
        straps = compare_straps(details, old_straps, new_straps)
        abstract = sum(((old_lef - new_lef) + (new_lef - old_lef)).values())

        rows = [
            ("outline", "DIEAREA", outline, outline),
            ("pins", f"{len(old_pins)} pins: order, net, direction, use, layers, shapes, positions",
             moved, pins_failed),
            ("status", "PLACED, FIXED or COVER of each pin, not judged", status, False),
            ("straps", f"{sum(old_straps.values())} special wire segments: net, layer, width, shape",
             straps, straps),
            ("abstract", f"{sum(old_lef.values())} LEF lines as sorted sets", abstract, abstract),
        ]
        lines.append(f"old: {args.defs[0]}, {args.lef[0]}")
        lines.append(f"new: {args.defs[1]}, {args.lef[1]}")
        lines.append("")
        lines.append(f"{'item':9} {'compared':70} {'differ':>7}  result")
        lines.append("-" * 96)
        for item, compared, count, failed in rows:
            result = "note" if item == "status" else ("FAIL" if failed else "ok")
            lines.append(f"{item:9} {compared:70} {count:>7}  {result}")
        if details:
            lines += [""] + details
        return any(failed for _, _, _, failed in rows)

    return report.run("Slot check of two releases", args.report, check)


if __name__ == "__main__":
    sys.exit(main())
