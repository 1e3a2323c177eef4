#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_json.py
# Design description of the patched copy
# ----------------------------------------------------------------------

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.source).read_text())
    root = arguments.root.rstrip("/")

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
