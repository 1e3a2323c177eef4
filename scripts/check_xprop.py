#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_xprop.py
# Four-state reset run of netlists from an unknown start
# ----------------------------------------------------------------------

import argparse
import os
import re
import shlex
import sys
import time
from pathlib import Path

import gatesim
import report
from report import CheckError

CONTROL = ["ev_ready", "miss_ready", "l2_valid", "hreadyout", "hresp"]
DATA = ["l2_addr", "l2_thread", "l2_prefetch", "l2_tag", "hrdata", "scan_out"]
BENCH = gatesim.ROOT / "tests" / "xprop" / "reset_xprop_tb.sv"
TOP = "reset_xprop_tb"


def simulate(netlist, work, tag, bench=BENCH):
    simulator = shlex.split(os.environ.get("SIMULATOR", ""))
    if not simulator:
        raise CheckError("SIMULATOR is not set")
    if not Path(netlist).exists():
        raise CheckError(f"no netlist {netlist}")
    models = gatesim.build_cell_models(gatesim.ROOT / "build" / "checks" / "cells")
    listing = work / f"{tag}.f"
    listing.write_text("\n".join(str(path) for path in
                                 [models] + gatesim.OWN_MODELS + [netlist, bench]) + "\n")
    code, output = gatesim.run(simulator + ["-f", listing, "--top", TOP], work / f"{tag}.log",
                               timeout=600)
    if code:
        raise CheckError(f"simulation of {netlist} ended with code {code}, see {work / tag}.log")
    return output


def parse(output, netlist):
    tallies = {}
    summary = None
    for line in output.splitlines():
        match = re.match(r"^XPROP (\w+) edges (\d+) unknown (\d+) unknown_valid (\d+) first_ns (\S+)$", line)
        if match:
            tallies[match.group(1)] = (int(match.group(2)), int(match.group(3)),
                                       int(match.group(4)), float(match.group(5)))
            continue
        match = re.match(r"^XPROP requests (\d+) handshake_misses (\d+) start_unknown (\d+)$", line)
        if match:
            summary = tuple(int(value) for value in match.groups())
    if "XPROP DONE" not in output:
        raise CheckError(f"run of {netlist} did not finish")
    missing = [name for name in CONTROL + DATA if name not in tallies]
    if missing or summary is None:
        raise CheckError(f"run of {netlist} reported no figures for {missing or 'the summary'}")
    return tallies, summary


def check(netlist, work, lines, bench=BENCH):
    start = time.monotonic()
    tag = Path(netlist).stem
    tallies, (requests, handshake_misses, start_unknown) = parse(simulate(netlist, work, tag, bench), netlist)

    failures = []
    if not start_unknown:
        failures.append("outputs were known before the first edge, so the start was not unknown")
    if handshake_misses:
        failures.append(f"{handshake_misses} handshakes timed out")
    lines.append(f"Netlist {netlist}")
    lines.append("")
    header = f"{'output':12}  {'kind':7}  {'edges':>5}  {'unknown':>7}  {'while valid':>11}  {'first (ns)':>10}"
    lines += [header, "-" * len(header)]
    for name in CONTROL + DATA:
        edges, unknown, while_valid, first = tallies[name]
        kind = "control" if name in CONTROL else "data"
        if edges == 0:
            failures.append(f"{name} never sampled")
        if kind == "control" and unknown:
            failures.append(f"{name} unknown at {unknown} edges from {first:.3f} ns")
        first_text = f"{first:.3f}" if unknown else "-"
        lines.append(f"{name:12}  {kind:7}  {edges:5d}  {unknown:7d}  {while_valid:11d}  {first_text:>10}")
    lines.append("")
    lines.append(f"L2 requests seen: {requests}, run of {time.monotonic() - start:.0f} s")
    lines += [f"miss: {failure}" for failure in failures]
    lines.append("")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="netlist to run")
    parser.add_argument("--bench", default=str(BENCH), help="four-state reset testbench")
    parser.add_argument("--work", default=str(gatesim.ROOT / "build" / "checks" / "xprop"))
    parser.add_argument("--report", default=str(gatesim.ROOT / "build" / "checks" / "xprop.txt"))
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["Four-state reset check", "",
             "Every register starts unknown. rst_n is low for 16 clk cycles and hresetn for 4 hclk",
             "cycles, both from time 0. Outputs are sampled from edge 4 of their clock on.", ""]
    failed = False
    for netlist in arguments.netlist:
        try:
            failed = check(netlist, work, lines, Path(arguments.bench)) or failed
        except (CheckError, OSError, ValueError) as error:
            lines += [f"error: {error}", ""]
            failed = True
    return report.finish(lines, failed, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
