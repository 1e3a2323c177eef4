#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_gates.py
# Macro clock edges against chip enable cycles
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
# Macros and limits
# ----------------------------------------------------------------------

TABLE_MACROS = [f"u_table.gen_bank[{bank}].gen_way[{way}].u_{half}.u_macro"
                for bank in range(4) for way in range(4) for half in ("low", "high")]
FILTER_MACROS = [f"u_filter.u_macro{macro}.u_macro" for macro in range(4)]

# Extra edges allowed on each filter macro, whose gate opens on a superset
# of the chip enable. The release 2.1 RTL gives 0 in the workload run.
FILTER_EXTRA_EDGES = 0

PERIOD_NS = "0.8"
MONITOR = gatesim.ROOT / "scripts" / "gates_monitor.sv"
LP = gatesim.ROOT / "build" / "lp"

# ----------------------------------------------------------------------
# Simulation output
# ----------------------------------------------------------------------

COUNT = re.compile(r"^GATES\s+(\S+)((?:\s+\d+)+)\s*$")
MACRO_FIELDS = 4


def parse_counts(output):
    """Cycles of clk, and edges, ce cycles, late and surplus of each macro."""
    cycles = None
    counts = {}
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("GATES"):
            continue
        match = COUNT.match(line)
        if not match:
            raise CheckError(f"unparsed count line: {line[:80]}")
        name = match.group(1)
        values = [int(value) for value in match.group(2).split()]
        if name == "cycles":
            if len(values) != 1 or cycles is not None:
                raise CheckError(f"bad cycle count line: {line}")
            cycles = values[0]
            continue
        # Lines of the older monitor carry totals only and are refused
        if len(values) != MACRO_FIELDS:
            raise CheckError(f"count line without edges, ce, late and surplus: {line}")
        if name not in TABLE_MACROS + FILTER_MACROS:
            raise CheckError(f"count line for an unknown macro: {name}")
        if name in counts:
            raise CheckError(f"two count lines for {name}")
        counts[name] = tuple(values)
    if cycles is None and not counts:
        raise CheckError("no count lines in the simulation output")
    if cycles is None:
        raise CheckError("no cycle count line in the simulation output")
    return cycles, counts


def bench_result(output):
    # Lines of the simulator's own report start with "- "
    lines = [line.strip() for line in output.splitlines()
             if line.strip() and not line.startswith("- ")]
    verdicts = [line for line in lines if line.startswith("BENCH")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(
        line.startswith("BENCH FAIL") for line in verdicts)
    reason = next((line for line in lines if line.startswith(("BENCH FAIL", "CHECK", "%Error"))), "")
    return passed, reason


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def macro_verdict(group, edges, enables, late, surplus, filter_extra):
    if late or edges < enables:
        return "access on a gated cycle"
    if group == "table":
        if surplus or edges > enables:
            return "clocked without access"
        if enables == 0:
            return "never accessed"
    elif max(surplus, edges - enables) > filter_extra:
        return f"more than {filter_extra} extra edges"
    return ""


def judge(cycles, counts, bench_passed, filter_extra, lines):
    """Adds the macro table and totals to lines and returns the misses."""
    failures = []
    totals = {}
    lines.append(f"{'macro':48}  {'edges':>7}  {'ce':>7}  {'extra':>6}  {'late':>6}  {'surplus':>7}  verdict")
    lines.append("-" * 106)
    for group, names in (("table", TABLE_MACROS), ("filter", FILTER_MACROS)):
        edge_sum = enable_sum = late_sum = surplus_sum = failed = 0
        for name in names:
            if name not in counts:
                lines.append(f"{name:48}  {'-':>7}  {'-':>7}  {'-':>6}  {'-':>6}  {'-':>7}  "
                             "fail (no count line)")
                failed += 1
                continue
            edges, enables, late, surplus = counts[name]
            edge_sum += edges
            enable_sum += enables
            late_sum += late
            surplus_sum += surplus
            problem = macro_verdict(group, edges, enables, late, surplus, filter_extra)
            verdict = f"fail ({problem})" if problem else "pass"
            lines.append(f"{name:48}  {edges:>7}  {enables:>7}  {edges - enables:>6}  {late:>6}  "
                         f"{surplus:>7}  {verdict}")
            failed += bool(problem)
        totals[group] = (len(names), edge_sum, enable_sum, late_sum, surplus_sum)
        if failed:
            failures.append(f"{group}: {failed} of {len(names)} macros fail")
    lines.append("")

    lines.append(f"{'group':8}  {'macros':>6}  {'edges':>8}  {'ce':>8}  {'extra':>7}  {'late':>6}  {'surplus':>7}")
    lines.append("-" * 62)
    for group, (number, edge_sum, enable_sum, late_sum, surplus_sum) in totals.items():
        lines.append(f"{group:8}  {number:>6}  {edge_sum:>8}  {enable_sum:>8}  {edge_sum - enable_sum:>7}  "
                     f"{late_sum:>6}  {surplus_sum:>7}")
    lines.append("")

    lines.append(f"clk cycles {cycles}, filter bound {filter_extra} extra edges per macro")
    lines.append(f"bench verdict {'pass' if bench_passed else 'fail'}")
    if not bench_passed:
        failures.append("the bench run did not end in BENCH PASS")
    return failures


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def simulate(arguments, work):
    for path, what in ((Path(arguments.netlist), "netlist"), (Path(arguments.bench), "testbench"),
                       (MONITOR, "monitor"),
                       (Path(arguments.cases) / "workload.stim", "workload stimulus")):
        if not path.exists():
            raise CheckError(f"no {what} {path}")

    models = gatesim.build_cell_models(gatesim.ROOT / "build" / "checks" / "cells")
    netlist = gatesim.Netlist(arguments.netlist)
    pins = gatesim.module_pins([models] + gatesim.OWN_MODELS)
    missing = [master for master in netlist.masters() if master not in pins]
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:5])}")

    files = [models] + gatesim.OWN_MODELS + [Path(arguments.netlist), Path(arguments.bench), MONITOR]
    binary = gatesim.verilate(files, "cgp_tb", work / "obj", work / "build.log")

    cases = arguments.cases.rstrip("/") + "/"
    log = work / "workload.log"
    code, output = gatesim.run([binary, "+test=workload", f"+cases={cases}",
                                f"+period_ns={arguments.period_ns}", "+verilator+rand+reset+2"],
                               log, timeout=arguments.timeout)
    if code:
        raise CheckError(f"simulation exit code {code}, see {log}")
    return output


def check(arguments, lines):
    start = time.monotonic()
    if arguments.sim_log:
        output = Path(arguments.sim_log).read_text()
        lines.append(f"Counts read from {arguments.sim_log}.")
    else:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        output = simulate(arguments, work)
        lines.append(f"The testbench's workload run on the netlist, clk period {arguments.period_ns} ns, "
                     f"cases from {arguments.cases}.")
    lines.append("Edges are rising edges on the macro clk pin. ce counts the cycles with ce_in high "
                 "at the rising edge of clk.")
    lines.append("Each cycle is judged at the falling edge of clk. late counts the ce cycles without "
                 "a macro edge, surplus the macro edges without a ce cycle.")
    lines.append("")

    cycles, counts = parse_counts(output)
    bench_passed, reason = bench_result(output)
    failures = judge(cycles, counts, bench_passed, arguments.filter_extra, lines)
    if not bench_passed and reason:
        failures.append(f"bench: {reason}")
    lines.append("")
    lines += [f"miss: {failure}" for failure in failures]
    lines.append(f"{time.monotonic() - start:.0f} s")
    return bool(failures)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(LP / "flow" / "cgp_final.v"))
    parser.add_argument("--bench", default=str(LP / "src" / "tb" / "cgp_tb.sv"))
    parser.add_argument("--cases", default=str(LP / "src" / "tests" / "cases") + "/")
    parser.add_argument("--work", default=str(gatesim.ROOT / "build" / "checks" / "gates"))
    parser.add_argument("--report", default=str(gatesim.ROOT / "build" / "checks" / "gates.txt"))
    parser.add_argument("--period-ns", default=PERIOD_NS, help="core clock period of the bench")
    parser.add_argument("--filter-extra", type=int, default=FILTER_EXTRA_EDGES,
                        help="extra clock edges allowed on each filter macro")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the workload run")
    parser.add_argument("--sim-log", help="judge the output of an earlier run instead of simulating")
    arguments = parser.parse_args(argv)

    subject = arguments.sim_log or arguments.netlist
    return report.run(f"Clock gate check of {subject}", arguments.report,
                      lambda lines: check(arguments, lines))


if __name__ == "__main__":
    sys.exit(main())
