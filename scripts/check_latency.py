#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_latency.py
# Event-to-request latency of a netlist in the testbench
# ----------------------------------------------------------------------

import argparse
import re
import sys
import time
from pathlib import Path

import gatesim
from gatesim import CheckError

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

# Bound without contention, specification section 4.2
LATENCY_LIMIT = 9
# The nominal pipeline takes exactly this many edges, specification section 4.2
NOMINAL_LATENCY = 6

PERIOD_NS = "0.869565"
BENCH = gatesim.ROOT / "tb" / "cgp_tb.sv"
EXPECTED = gatesim.ROOT / "tests" / "cases" / "latency.exp"


def model_figure():
    if not EXPECTED.exists():
        raise CheckError(f"no expected results {EXPECTED}")
    latencies = [int(match.group(1)) for match in
                 re.finditer(r"^L\s+\d+\s+(\d+)\s*$", EXPECTED.read_text(), re.MULTILINE)]
    if not latencies:
        raise CheckError(f"no latency in {EXPECTED}")
    return max(latencies)


def bench_result(output):
    # Lines from Verilator's own report start with "- "
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in lines)
    figures = [int(match.group(1)) for match in
               (re.match(r"^FIGURE event_to_request_cycles (\d+)$", line) for line in lines) if match]
    reason = next((line for line in lines if line.startswith(("BENCH FAIL", "CHECK"))), "")
    return passed, figures, reason


def check(arguments, lines):
    start = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    expected = model_figure()

    # The testbench holds scan_en and scan_in at 0
    bench_text = BENCH.read_text()
    if not re.search(r"logic\s+scan_en\s*=\s*1'b0", bench_text) or \
            not re.search(r"logic\s+\[15:0\]\s+scan_in\s*=\s*'0", bench_text):
        raise CheckError("the testbench does not hold scan_en and scan_in at 0")

    models = gatesim.build_cell_models(gatesim.ROOT / "build" / "checks" / "cells")
    netlist = gatesim.Netlist(arguments.netlist)
    pins = gatesim.module_pins([models] + gatesim.OWN_MODELS)
    missing = [master for master in netlist.masters() if master not in pins]
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")

    files = [models] + gatesim.OWN_MODELS + [Path(arguments.netlist), BENCH]
    binary = gatesim.verilate(files, "cgp_tb", work / "obj", work / "build.log")
    code, output = gatesim.run([binary, "+test=latency", f"+period_ns={PERIOD_NS}",
                                "+verilator+rand+reset+2"], work / "run.log", timeout=300)
    passed, figures, reason = bench_result(output)

    failures = []
    if code:
        failures.append(f"simulation exit code {code}")
    if not passed:
        failures.append(f"no BENCH PASS ({reason or 'see ' + str(work / 'run.log')})")
    if len(figures) != 1:
        failures.append(f"{len(figures)} latency figures printed")
    measured = figures[0] if figures else None
    if measured is not None and measured != expected:
        failures.append(f"latency {measured} differs from the model's {expected}")
    if expected != NOMINAL_LATENCY:
        failures.append(f"the model gives {expected}, not the nominal {NOMINAL_LATENCY}")
    if measured is not None and measured > LATENCY_LIMIT:
        failures.append(f"latency {measured} exceeds {LATENCY_LIMIT}")

    lines.append("The testbench's latency run on the netlist, scan_en and scan_in held at 0.")
    lines.append("")
    lines.append(f"{'item':24}  {'value':>6}  {'limit':>6}")
    lines.append("-" * 40)
    lines.append(f"{'bench verdict':24}  {'pass' if passed else 'fail':>6}  {'pass':>6}")
    lines.append(f"{'measured latency':24}  {str(measured):>6}  {LATENCY_LIMIT:>6}")
    lines.append(f"{'model latency':24}  {expected:>6}  {NOMINAL_LATENCY:>6}")
    lines.append("")
    lines += [f"miss: {failure}" for failure in failures]
    lines.append(f"clk period {PERIOD_NS} ns, {time.monotonic() - start:.0f} s")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=str(gatesim.ROOT / "build" / "checks" / "latency"))
    parser.add_argument("--report", default=str(gatesim.ROOT / "build" / "checks" / "latency.txt"))
    arguments = parser.parse_args()

    lines = [f"Latency check of {arguments.netlist}", ""]
    try:
        failed = check(arguments, lines)
    except (CheckError, OSError, ValueError) as error:
        lines.append(f"error: {error}")
        failed = True
    lines += ["", "FAIL" if failed else "PASS"]
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
