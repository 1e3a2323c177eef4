#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flow.py
# Holds the routed block to the continuous-integration bars
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# Items that must be zero, whatever the pending list says
ZERO = {
    "check_setup_unconstrained": "unconstrained endpoints",
    "check_setup_loops":         "combinational loops",
    "check_setup_clocks":        "unclocked registers or unconnected generated clocks",
    "illegal_macros":            "macros outside the core or not fixed",
    "placement_errors":          "placement errors",
    "unconnected_supplies":      "supply nets in more than one piece",
    "unrouted_nets":             "signal nets without wires",
    "slew_capacitance_fanout":   "pins over a slew, capacitance or fanout limit",
    "global_route_overflow":     "overflowed gcell edges after the routing stage",
    "eco_route_overflow":        "overflowed gcell edges after the ECO stage",
}

# Items that a pending row may cover, by the key prefix that covers them
WAIVABLE = {
    "setup_slack": "cgp:slack",
    "hold_slack":  "cgp:slack",
    "route_drc":   "cgp:routing",
}


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def route_overflow(log):
    """Total overflow of the last full global route in a stage log"""
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$",
                        log.read_text(), flags=re.M)
    if not totals:
        sys.exit(f"no congestion table in {log}")
    return float(totals[-1])


def eco_overflow(log):
    """Overflow of the incremental global route of the ECO stage"""
    text = log.read_text()
    counts = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", text)
    if counts:
        return float(counts[-1])
    if "GRT-1279" in text:
        return 0.0
    sys.exit(f"no overflow figure of the incremental route in {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    reports = pathlib.Path(arguments.reports)

    figures = {}
    for line in (reports / "7_checks.rpt").read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?[0-9.]+)", line.strip())
        if not match:
            sys.exit(f"unparsed line in 7_checks.rpt: {line!r}")
        figures[match[1]] = float(match[2])

    drc = (reports / "6_eco_drc.rpt").read_text()
    figures["route_drc"] = float(len(re.findall(r"violation type", drc)))
    figures["slew_capacitance_fanout"] = float(
        len(re.findall(r"VIOLATED", (reports / "6_eco_electrical.rpt").read_text())))
    figures["global_route_overflow"] = route_overflow(reports.parent / "4_1_global_route.log")
    figures["eco_route_overflow"] = eco_overflow(reports.parent / "6_eco.log")

    unmatched = [line for line in pathlib.Path(arguments.log).read_text().splitlines()
                 if re.search(r"STA-0366|not found", line)]
    figures["sdc_unmatched"] = float(len(unmatched))

    pending = pending_keys(arguments.pending)
    misses = []
    for name, text in {**ZERO, "sdc_unmatched": "constraints that match nothing"}.items():
        if name not in figures:
            misses.append(f"{name}: missing from the reports")
        elif figures[name] != 0:
            misses.append(f"{name} {figures[name]:g}: {text}")
    for name, value in figures.items():
        prefix = next((WAIVABLE[stem] for stem in WAIVABLE if name.startswith(stem)), None)
        if prefix is None or value >= 0 and not name.startswith("route_drc") or value == 0:
            continue
        listed = any(key.startswith(prefix) for key in pending)
        print(f"{'pending' if listed else 'MISS':8s} {name} {value:g}")
        if not listed:
            misses.append(f"{name} {value:g}: not listed in {arguments.pending}")
    if not any(name.startswith("setup_slack") for name in figures):
        misses.append("setup_slack: missing from the reports")

    for line in unmatched:
        print(line)
    for name, value in sorted(figures.items()):
        print(f"{name:28s} {value:g}")
    if misses:
        print("\n".join(f"FAIL {miss}" for miss in misses))
        sys.exit(1)
    print("flow checks passed")


if __name__ == "__main__":
    main()
