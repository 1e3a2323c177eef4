#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_bench.py
# Builds the testbench and runs every test
# ----------------------------------------------------------------------

import argparse
import re
import json
import os
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "bench"
PERIOD_NS = "0.869565"


def bench_files(runs):
    rtl = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "rtl").glob("*.sv"))
    package = [f for f in rtl if f.endswith("_pkg.sv")]
    return package + [f for f in rtl if f not in package] + runs["files"]


def build(files):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Itb/models", "--top-module", "cgp_tb",
               "--Mdir", str(BUILD / "obj"), "-o", "cgp_tb"] + files
    log = BUILD / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"testbench build failed, see {log}")


def verdict(output):
    # Compile warnings may be printed after the run ends
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")
             and not re.match(r"\S+:\d+: warning:", line)]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
    figures = [line for line in lines if line.startswith("FIGURE")]
    reason = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    return passed, figures, reason


def run(command, name):
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (BUILD / f"{name}.log").write_text(output)
    passed, figures, reason = verdict(output)
    return passed and result.returncode == 0, seconds, figures, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", default=str(ROOT / "design.json"),
                        help="design.json, or a file holding only its bench entry")
    parser.add_argument("--skip-build", action="store_true")
    parser.add_argument("--skip-four-state", action="store_true",
                        help="leave out the four-state smoke run")
    arguments = parser.parse_args()

    runs = json.loads(pathlib.Path(arguments.runs).read_text())
    runs = runs.get("bench", runs)
    BUILD.mkdir(parents=True, exist_ok=True)
    files = bench_files(runs)
    if not arguments.skip_build:
        build(files)

    failures = 0
    total = 0.0
    for plusargs in runs["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        command = [str(BUILD / "obj" / "cgp_tb")] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
        passed, seconds, figures, reason = run(command, name)
        total += seconds
        failures += not passed
        status = "pass" if passed else "FAIL"
        print(f"{status:5s} {seconds:6.2f} s  {name:28s} {' '.join(figures)} {reason}")
    print(f"total {total:.2f} s for {len(runs['plusargs'])} runs")
    if total > 40.0:
        print("the runs take longer than the sign-off allows")
        failures += 1

    # Four-state smoke run
    if not arguments.skip_four_state:
        simulator = os.environ.get("SIMULATOR", "")
        if not simulator:
            print("FAIL  four-state smoke run: SIMULATOR is not set")
            failures += 1
        else:
            listing = BUILD / "files.f"
            listing.write_text("\n".join(files) + "\n")
            command = shlex.split(simulator) + ["-f", str(listing), "--top", "cgp_tb",
                                                "+test=smoke", f"+period_ns={PERIOD_NS}"]
            passed, seconds, _, reason = run(command, "four_state_smoke")
            failures += not passed
            print(f"{'pass' if passed else 'FAIL':5s} {seconds:6.2f} s  four-state smoke {reason}")

    print(f"{len(runs['plusargs']) + (not arguments.skip_four_state) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
