#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_json.py
# Design description of the patched copy
# ----------------------------------------------------------------------

import argparse
import json
from pathlib import Path


def clock_setting(text):
    name, _, period = text.partition("=")
    try:
        return name, float(period)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=PERIOD_NS") from None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], type=clock_setting, metavar="NAME=PERIOD_NS",
                        help="period and target of the clock on port NAME")
    parser.add_argument("--sdc", action="append", default=[], metavar="PATH",
                        help="constraints of the flow in place of those of the source")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.source).read_text())
    root = arguments.root.rstrip("/")

    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc

    # A changed period is also the target of the clock
    for name, period in arguments.clock:
        clocks = [clock for clock in design["clocks"] if clock["port"] == name]
        if not clocks:
            parser.error(f"--clock: no clock on port {name}")
        for clock in clocks:
            clock["period_ns"] = clock["target_ns"] = period

    def moved(path):
        return f"{root}/{path}"

    # The sources, the bench and its cases come from the copy. The
    # specification stays where it is, since it describes both releases.
    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases/" for args in bench["plusargs"]]
    Path(arguments.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
