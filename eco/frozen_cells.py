#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frozen_cells.py
# Cells added, removed, resized and moved between two layouts
# ----------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from check_spares import read_layout  # noqa: E402
from report import CheckError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the change started from")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = read_layout(arguments.start, with_nets=False)["components"]
    final = read_layout(arguments.final, with_nets=False)["components"]
    changes = {
        "added": sorted(set(final) - set(start)),
        "removed": sorted(set(start) - set(final)),
        "resized": sorted(name for name in set(start) & set(final)
                          if start[name]["master"] != final[name]["master"]),
        "moved": sorted(name for name in set(start) & set(final)
                        if (start[name]["place"], start[name]["status"])
                        != (final[name]["place"], final[name]["status"])),
    }
    lines = [f"start  {arguments.start}, {len(start)} cells", f"final  {arguments.final}, {len(final)} cells", ""]
    for kind, names in changes.items():
        lines.append(f"cells {kind:8s} {len(names)}")
        lines += [f"  {name}" for name in names[:20]]
    failed = any(changes.values())
    lines += ["", "FAIL" if failed else "PASS"]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-6:]))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"frozen_cells: {error}", file=sys.stderr)
        sys.exit(1)
