#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_scan.py
# Shift simulation through every scan chain of a netlist
# ----------------------------------------------------------------------

import argparse
import random
import re
import sys
import time
from pathlib import Path

import gatesim
import report
from report import CheckError

CHAINS = 16
FABRIC_CHAIN = 15
PATTERN_BITS = 128
BENCH = gatesim.ROOT / "tests" / "scan" / "scan_shift_tb.sv"


def single_input(master):
    """Polarity of a one-input cell that may sit on a chain, or None."""
    if re.match(r"(BUF|HB)\w*_ASAP7", master):
        return 0
    if re.match(r"(CK)?INV\w*_ASAP7", master):
        return 1
    return None


def trace_back(netlist, drivers, net, stop):
    """Walks back through buffers and inverters; returns the driver and the inversions."""
    inversions = 0
    for _ in range(256):
        driver = drivers.get(netlist.resolve(net))
        if driver is None:
            return None, inversions
        if driver[0] == "port" or driver == stop:
            return driver, inversions
        master, pins = netlist.instances[driver[0]]
        polarity = single_input(master)
        if polarity is None or "A" not in pins:
            return driver, inversions
        inversions += polarity
        net = pins["A"][0]
    raise CheckError(f"buffer loop behind {net}")


def trace_chain(netlist, drivers, chain):
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while True:
        driver, steps = trace_back(netlist, drivers, net, None)
        inversions += steps
        if driver is None:
            raise CheckError(f"chain {chain}: {net} has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise CheckError(f"chain {chain} starts at port {driver[1]}")
            break
        name, pin = driver
        master, pins = netlist.instances[name]
        if not master.startswith("SDFH") or pin != "QN":
            raise CheckError(f"chain {chain}: {master} {name}/{pin} drives the chain")
        if name in flops:
            raise CheckError(f"chain {chain} loops at {name}")
        flops.append(name)
        inversions += 1
        net = pins["SI"][0]

        # Scan enable must arrive true at every flop
        enable, enable_inversions = trace_back(netlist, drivers, pins["SE"][0], None)
        if enable != ("port", "scan_en") or enable_inversions % 2:
            raise CheckError(f"chain {chain}: SE of {name} is not scan_en")
    flops.reverse()
    return flops, inversions % 2


def listed_chains(path):
    chains = {}
    pattern = re.compile(r"^chain\s+(\d+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("synchronizer first stages"):
            continue
        match = pattern.match(line)
        if not match:
            raise CheckError(f"unparsed line in {path}: {line}")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                       match.group(4).replace("\\", ""))
    return chains


def observed_length(stream, stimulus, chain, cycles):
    for length in range(1, cycles - 32):
        for polarity in (0, 1):
            if all(stream[cycle] == str(stimulus[cycle - length][chain] ^ polarity)
                   for cycle in range(length, cycles)):
                return length, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain list written by the stitch stage")
    parser.add_argument("--work", default=str(gatesim.ROOT / "build" / "checks" / "scan"))
    parser.add_argument("--report", default=str(gatesim.ROOT / "build" / "checks" / "scan.txt"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    return report.run(f"Scan shift check of {arguments.netlist}", arguments.report,
                      lambda lines: check(arguments, work, lines))


def check(arguments, work, lines):
    start = time.monotonic()

    # Chains from the netlist
    models = gatesim.build_cell_models(gatesim.ROOT / "build" / "checks" / "cells")
    pins = gatesim.module_pins([models] + gatesim.OWN_MODELS)
    netlist = gatesim.Netlist(arguments.netlist)
    drivers = netlist.drivers(pins)
    chains = {chain: trace_chain(netlist, drivers, chain) for chain in range(CHAINS)}
    listed = listed_chains(arguments.chains) if arguments.chains else {}
    if listed and sorted(listed) != list(range(CHAINS)):
        raise CheckError(f"chain list names chains {sorted(listed)}")

    # Stimulus and simulation
    core_length = max(len(chains[chain][0]) for chain in range(FABRIC_CHAIN))
    core_cycles = core_length + PATTERN_BITS
    fabric_cycles = len(chains[FABRIC_CHAIN][0]) + PATTERN_BITS
    generator = random.Random(arguments.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(CHAINS)]
                for _ in range(max(core_cycles, fabric_cycles))]
    stimulus_file = work / "stimulus.txt"
    stimulus_file.write_text("".join("".join(str(bit) for bit in reversed(word)) + "\n"
                                     for word in stimulus))

    files = [models] + gatesim.OWN_MODELS + [Path(arguments.netlist), BENCH]
    binary = gatesim.verilate(files, "scan_shift_tb", work / "obj", work / "build.log")
    code, output = gatesim.run([binary, f"+stimulus={stimulus_file}", f"+core_cycles={core_cycles}",
                                f"+fabric_cycles={fabric_cycles}", "+verilator+rand+reset+2"],
                               work / "run.log", timeout=300)
    if code or "SCAN DONE" not in output:
        raise CheckError(f"simulation ended with code {code}, see {work / 'run.log'}")
    streams = {}
    for line in output.splitlines():
        match = re.match(r"^CHAIN (\d+) (\S+)$", line)
        if match:
            streams[int(match.group(1))] = match.group(2)
    if sorted(streams) != list(range(CHAINS)):
        raise CheckError(f"simulation reported chains {sorted(streams)}")

    # Comparison
    lines.append("Each chain is traced from scan_out back to scan_in, then shifted with scan_en high.")
    lines.append("")
    header = f"{'chain':>5}  {'clock':5}  {'flops':>5}  {'listed':>6}  {'polarity':9}  {'observed':>8}  result"
    lines += [header, "-" * len(header)]
    failed = False
    for chain in range(CHAINS):
        flops, polarity = chains[chain]
        length = len(flops)
        cycles = fabric_cycles if chain == FABRIC_CHAIN else core_cycles
        stream = streams[chain]
        problems = []
        if len(stream) != cycles or set(stream) - {"0", "1"}:
            problems.append("unknown or short output")
        elif not all(stream[cycle] == str(stimulus[cycle - length][chain] ^ polarity)
                     for cycle in range(length, cycles)):
            problems.append("pattern mismatch")
        seen = "-"
        if problems and not set(stream) - {"0", "1"} and len(stream) == cycles:
            found, found_polarity = observed_length(stream, stimulus, chain, cycles)
            seen = "none" if found is None else f"{found}{'i' if found_polarity else 't'}"
        else:
            seen = str(length) if not problems else "-"
        listed_count = "-"
        if listed:
            count, first, last = listed[chain]
            listed_count = str(count)
            if count != length or first != flops[0].lstrip("\\") or last != flops[-1].lstrip("\\"):
                problems.append("differs from the chain list")
        clock = "hclk" if chain == FABRIC_CHAIN else "clk"
        sense = "inverting" if polarity else "true"
        result = "ok" if not problems else ", ".join(problems)
        failed = failed or bool(problems)
        lines.append(f"{chain:5d}  {clock:5}  {length:5d}  {listed_count:>6}  {sense:9}  {seen:>8}  {result}")

    lines += ["", f"pattern of {PATTERN_BITS} bits, seed {arguments.seed}, "
              f"{core_cycles} clk and {fabric_cycles} hclk shift cycles, "
              f"{time.monotonic() - start:.0f} s"]
    return failed


if __name__ == "__main__":
    sys.exit(main())
