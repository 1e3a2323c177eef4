#!/usr/bin/env python3
# ----------------------------------------------------------------------
# release_setup.py
# Reduced ASAP7 kit without the withdrawn memory shape
# ----------------------------------------------------------------------

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"

THRESHOLDS = ("L", "SL")
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = (
    "AO_{vt}VT_{corner}_nldm_211120",
    "INVBUF_{vt}VT_{corner}_nldm_220122",
    "OA_{vt}VT_{corner}_nldm_211120",
    "SEQ_{vt}VT_{corner}_nldm_220123",
    "SIMPLE_{vt}VT_{corner}_nldm_211120",
)
MACRO_PATTERN = re.compile(r"^(fakeram\w*|fakeregfile\w*)\.(lef|lib|v|sv)$")


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as packed, open(target, "wb") as plain:
            shutil.copyfileobj(packed, plain)
    else:
        shutil.copyfile(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    if not (platform / "lef").is_dir():
        sys.exit(f"release_setup: no ASAP7 platform at {platform}")
    if out.exists():
        shutil.rmtree(out)

    kept = []
    removed = []

    # Technology and standard cells
    copy(platform / "lef" / "asap7_tech_1x_201209.lef", out / "lef" / "asap7_tech_1x_201209.lef")
    kept.append("lef/asap7_tech_1x_201209.lef")
    for vt in THRESHOLDS:
        name = f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        copy(platform / "lef" / name, out / "lef" / name)
        kept.append(f"lef/{name}")
        name = f"asap7sc7p5t_28_{vt}_220121a.gds"
        copy(platform / "gds" / name, out / "gds" / name)
        kept.append(f"gds/{name}")

    # Liberty, unzipped
    library = platform / "lib" / "NLDM"
    for vt in THRESHOLDS:
        for corner in CORNERS:
            for group in LIBERTY_GROUPS:
                stem = "asap7sc7p5t_" + group.format(vt=vt, corner=corner)
                candidates = [library / f"{stem}.lib", library / f"{stem}.lib.gz"]
                source = next((path for path in candidates if path.exists()), None)
                if source is None:
                    sys.exit(f"release_setup: missing Liberty {stem}")
                copy(source, out / "lib" / f"{stem}.lib")
                kept.append(f"lib/{stem}.lib")

    # Memory macros of the current release
    folders = {".lef": platform / "lef", ".lib": library, ".v": platform / "verilog",
               ".sv": platform / "verilog"}
    targets = {".lef": "lef", ".lib": "lib", ".v": "verilog", ".sv": "verilog"}
    for suffix, folder in folders.items():
        for source in sorted(folder.iterdir()):
            match = MACRO_PATTERN.match(source.name)
            if not match or source.suffix != suffix:
                continue
            if match.group(1) == WITHDRAWN:
                removed.append(str(source))
                continue
            copy(source, out / targets[suffix] / source.name)
            kept.append(f"{targets[suffix]}/{source.name}")

    # Layout tools
    for part in ("KLayout/asap7.lyt", "KLayout/asap7.lyp", "setRC.tcl", "rcx_patterns.rules",
                 "openRoad/make_tracks.tcl"):
        copy(platform / part, out / Path(part).name)
        kept.append(Path(part).name)

    # No file of the copy may still name the withdrawn shape
    leftovers = []
    for path in sorted(out.rglob("*")):
        if path.is_file() and path.suffix in (".lef", ".lib", ".v", ".sv", ".tcl"):
            if WITHDRAWN in path.read_text(errors="replace"):
                leftovers.append(str(path))
    if leftovers:
        sys.exit("release_setup: withdrawn shape still named in " + ", ".join(leftovers))
    if not removed:
        sys.exit(f"release_setup: {WITHDRAWN} not found in {platform}, check the source kit")

    lines = [f"Reduced ASAP7 kit from {platform}", "",
             f"Withdrawn shape: {WITHDRAWN}", "", "Removed:"]
    lines += [f"  {path}" for path in removed]
    lines += ["", f"Kept: {len(kept)} files"]
    lines += [f"  {path}" for path in kept]
    (out / "release.txt").write_text("\n".join(lines) + "\n")
    print(f"release_setup: {len(kept)} files in {out}, {len(removed)} removed")


if __name__ == "__main__":
    main()
