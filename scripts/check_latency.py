#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_latency.py
# Latency and L2 request rate of a netlist in the testbench
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

import gatesim
import report
from report import CheckError

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Bound without contention, specification section 4.2
LATENCY_LIMIT = 9
# The nominal pipeline takes exactly this many edges, specification section 4.2
NOMINAL_LATENCY = 6

# One request per cycle in the saturated window, specification section 4.3
RATE_LIMIT = 1.0

PERIOD_NS = "0.869565"


def model_figure(expected):
    if not expected.exists():
        raise CheckError(f"no expected results {expected}")
    latencies = [int(match.group(1)) for match in
                 re.finditer(r"^L\s+\d+\s+(\d+)\s*$", expected.read_text(), re.MULTILINE)]
    if not latencies:
        raise CheckError(f"no latency in {expected}")
    return max(latencies)


def bench_result(output):
    # Lines from Verilator's own report start with "- "
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) ([\d.]+)$", line)
        if match:
            figures.setdefault(match.group(1), []).append(float(match.group(2)))
    reason = next((line for line in lines if line.startswith(("BENCH FAIL", "CHECK"))), "")
    return passed, figures, reason


def check(arguments, lines):
    start = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = Path(arguments.bench)
    cases = arguments.cases.rstrip("/") + "/"
    period_ns = arguments.period_ns
    expected = model_figure(Path(cases) / "latency.exp")

    # The testbench holds scan_en and scan_in at 0
    bench_text = bench.read_text()
    if not re.search(r"logic\s+scan_en\s*=\s*1'b0", bench_text) or \
            not re.search(r"logic\s+\[15:0\]\s+scan_in\s*=\s*'0", bench_text):
        raise CheckError("the testbench does not hold scan_en and scan_in at 0")

    models = gatesim.build_cell_models(gatesim.ROOT / "build" / "checks" / "cells")
    netlist = gatesim.Netlist(arguments.netlist)
    pins = gatesim.module_pins([models] + gatesim.OWN_MODELS)
    missing = [master for master in netlist.masters() if master not in pins]
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")

    files = [models] + gatesim.OWN_MODELS + [Path(arguments.netlist), bench]
    binary = gatesim.verilate(files, "cgp_tb", work / "obj", work / "build.log")

    # The cases folder is named only where it is not the default, since the
    # release 1.0 testbench takes no such argument
    case_args = [] if cases == "tests/cases/" else [f"+cases={cases}"]
    failures = []
    results = {}
    for test in ("latency", "workload"):
        code, output = gatesim.run([binary, f"+test={test}", *case_args, f"+period_ns={period_ns}",
                                    "+verilator+rand+reset+2"], work / f"{test}.log", timeout=600)
        passed, figures, reason = bench_result(output)
        results[test] = (passed, figures)
        if code:
            failures.append(f"{test}: simulation exit code {code}")
        if not passed:
            failures.append(f"{test}: no BENCH PASS ({reason or 'see ' + str(work / (test + '.log'))})")

    latencies = results["latency"][1].get("event_to_request_cycles", [])
    rates = results["workload"][1].get("l2_requests_per_cycle", [])
    if len(latencies) != 1:
        failures.append(f"{len(latencies)} latency figures printed")
    if len(rates) != 1:
        failures.append(f"{len(rates)} request rate figures printed")
    measured = int(latencies[0]) if latencies else None
    rate = rates[0] if rates else None
    passed = results["latency"][0] and results["workload"][0]
    if measured is not None and measured != expected:
        failures.append(f"latency {measured} differs from the model's {expected}")
    if expected != NOMINAL_LATENCY:
        failures.append(f"the model gives {expected}, not the nominal {NOMINAL_LATENCY}")
    if measured is not None and measured > LATENCY_LIMIT:
        failures.append(f"latency {measured} exceeds {LATENCY_LIMIT}")
    if rate is not None and rate < RATE_LIMIT:
        failures.append(f"request rate {rate} is below {RATE_LIMIT}")

    lines.append("The testbench's latency and workload runs on the netlist, scan_en and scan_in held at 0.")
    lines.append("")
    lines.append(f"{'item':24}  {'value':>6}  {'limit':>6}")
    lines.append("-" * 40)
    lines.append(f"{'bench verdict':24}  {'pass' if passed else 'fail':>6}  {'pass':>6}")
    lines.append(f"{'measured latency':24}  {str(measured):>6}  {LATENCY_LIMIT:>6}")
    lines.append(f"{'model latency':24}  {expected:>6}  {NOMINAL_LATENCY:>6}")
    lines.append(f"{'L2 requests per cycle':24}  {str(rate):>6}  {RATE_LIMIT:>6}")
    lines.append("")
    lines += [f"miss: {failure}" for failure in failures]
    lines.append(f"clk period {period_ns} ns, {time.monotonic() - start:.0f} s")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", default="tb/cgp_tb.sv")
    parser.add_argument("--cases", default="tests/cases/")
    parser.add_argument("--work", default=str(gatesim.ROOT / "build" / "checks" / "latency"))
    parser.add_argument("--report", default=str(gatesim.ROOT / "build" / "checks" / "latency.txt"))
    parser.add_argument("--period-ns", default=PERIOD_NS, help="core clock period of the bench")
    arguments = parser.parse_args()

    return report.run(f"Latency check of {arguments.netlist}", arguments.report,
                      lambda lines: check(arguments, lines))


if __name__ == "__main__":
    sys.exit(main())
