#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_withdrawn.py
# Counts withdrawn SRAM instances in netlists and GDS
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import report

WITHDRAWN = "fakeram_256x128"


def count_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^\s*module\s", text, re.MULTILINE):
        raise ValueError("no module in the file")
    instances = re.findall(r"^\s*" + WITHDRAWN + r"\s+\S+\s*\(", text, re.MULTILINE)
    return len(instances)


def count_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        raise ValueError("no cells in the file")
    cell = layout.cell(WITHDRAWN)
    if cell is None:
        return 0
    total = 0
    for top in layout.top_cells():
        if top.cell_index() == cell.cell_index():
            total += 1
            continue
        iterator = top.begin_instances_rec()
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() == cell.cell_index():
                total += 1
            iterator.next()
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if not args.netlist and not args.gds:
        parser.error("give at least one --netlist or --gds")

    lines = [f"Instances of {WITHDRAWN}", ""]
    failed = False
    for kind, paths, counter in (("netlist", args.netlist, count_netlist),
                                 ("gds", args.gds, count_gds)):
        for path in paths:
            try:
                count = counter(path)
            except Exception as error:
                lines.append(f"{kind:8s} {path}: unreadable ({error})")
                failed = True
                continue
            lines.append(f"{kind:8s} {path}: {count}")
            failed = failed or count > 0

    lines.append("")
    return report.finish(lines, failed, args.report)


if __name__ == "__main__":
    sys.exit(main())
