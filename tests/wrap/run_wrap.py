#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_wrap.py
# Counter wrap test against the reference model
# ----------------------------------------------------------------------

import argparse
import copy
import os
import pathlib
import random
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from model.cgp_model import COUNTERS, CTRL_RESET, MASK32, Model  # noqa: E402

# Cases of tests/gen_cases.py, with the seed of the committed case files.
# slow counts PREFETCH_CANDIDATES four at a time and PREFETCH_DROPPED three
# at a time, random1 covers the stale and underflow counters, and review
# the one dropped hit.
CASES = ["slow", "random1", "review"]
SEED = 1

# Every case is moved this many cycles later, so that the preload and its
# read-back finish before the first event or miss.
SHIFT = 400

PERIOD_NS = "0.869565"
TB_TOP = "cgp_wrap_tb"
TB_FILES = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/fakeram7_256x34.v",
            "tb/models/fakeram_256x64.v", "tb/cgp_wrap_tb.sv"]


# ----------------------------------------------------------------------
# Stimulus and expected values
# ----------------------------------------------------------------------

class Trace(Model):
    """Model that records each counter's increment at every edge."""

    def run(self):
        self.steps = {name: [] for _, name in COUNTERS}
        return super().run()

    def edge(self, edge, event, miss, l2_ready):
        before = dict(self.counters)
        taken = super().edge(edge, event, miss, l2_ready)
        for name, value in self.counters.items():
            if value != before[name]:
                self.steps[name].append((edge, value - before[name]))
        return taken


def shifted(stim, cycles):
    stim = copy.deepcopy(stim)
    stim.cycles += cycles
    for item in stim.events + stim.misses:
        item.cycle += cycles
    stim.ready = [(cycle + cycles, level) for cycle, level in stim.ready]
    stim.window = None
    return stim


def choose_start(steps, index):
    """Start value that wraps the counter within its first few counts.

    A counter that counts several at a time is wrapped by its first edge of
    two or more counts, in the middle of that step, so that it steps across
    0 rather than onto it. A counter that never counts is left just below
    the wrap.
    """
    if not steps:
        return MASK32 - 15 + index
    wanted = min(2, max(step for _, step in steps))
    before = 0
    for _, step in steps:
        if step >= wanted:
            break
        before += step
    return (1 << 32) - (before + max(1, step // 2))


def prepare(name, folder):
    stim, _ = gen_cases.CASE_LIST[name](random.Random(f"{SEED}:{name}"))
    if stim.ctrl != CTRL_RESET:
        raise SystemExit(f"run_wrap: case {name} needs CTRL {stim.ctrl:#x}, only the reset value is supported")
    stim = shifted(stim, SHIFT)

    trace = Trace(stim, gen_cases.RULES).run()
    stim.counter_start = {counter: choose_start(trace.steps[counter], index)
                          for index, (_, counter) in enumerate(COUNTERS)}
    model = Model(stim, gen_cases.RULES).run()
    if not model.quiet():
        raise SystemExit(f"run_wrap: case {name} is not idle at its last cycle")

    summary = []
    for _, counter in COUNTERS:
        start = stim.counter_start[counter]
        count = model.counters[counter]
        if count and start + count <= MASK32:
            raise SystemExit(f"run_wrap: {counter} of case {name} does not reach the wrap")
        if count:
            summary.append(f"{counter} {start:08x}+{count}")

    head = f"# tests/wrap/run_wrap.py made this file from case {name}, seed {SEED}, shift {SHIFT}\n"
    lines = [head, f"C {stim.cycles} {stim.completion_delay} {stim.ctrl:08x} 0 0\n"]
    for event in sorted(stim.events, key=lambda e: e.cycle):
        lines.append(f"E {event.cycle} {event.kind} {event.thread} {event.pc:012x} "
                     f"{event.target:012x} {int(event.save)} {event.slot} {event.measure}\n")
    for miss in sorted(stim.misses, key=lambda m: m.cycle):
        lines.append(f"M {miss.cycle} {miss.thread} {miss.line:011x}\n")
    for cycle, level in sorted(stim.ready):
        lines.append(f"R {cycle} {level}\n")
    lines.append("X\n")
    stimulus = folder / f"{name}.stim"
    stimulus.write_text("".join(lines))

    lines = [head]
    for offset, counter in COUNTERS:
        lines.append(f"P {offset:03x} {stim.counter_start[counter]:08x}\n")
    for offset, counter in COUNTERS:
        lines.append(f"K {offset:03x} {model.register(counter):08x}\n")
    lines.append("X\n")
    expected = folder / f"{name}.exp"
    expected.write_text("".join(lines))
    return stimulus, expected, summary


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def source_files(rtl):
    files = sorted(str(path) for path in rtl.glob("*.sv"))
    package = [f for f in files if f.endswith("_pkg.sv")]
    if not package or len(files) < 2:
        raise SystemExit(f"run_wrap: no RTL in {rtl}")
    return package + [f for f in files if f not in package] + [str(ROOT / f) for f in TB_FILES]


def build_verilator(files, folder):
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", f"-I{ROOT / 'tb' / 'models'}", "--top-module", TB_TOP,
               "--Mdir", str(folder / "obj"), "-o", TB_TOP] + files
    log = folder / "build.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            return "verilator not found"
    return None if result.returncode == 0 else f"build failed, see {log}"


def verdict(output, returncode):
    lines = [line.strip() for line in output.splitlines()]
    passes = [line for line in lines if line.startswith("WRAP PASS")]
    failures = [line for line in lines if line.startswith("WRAP FAIL")]
    if failures:
        return False, failures[0]
    if not passes:
        return False, f"no WRAP PASS line, exit code {returncode}"
    if returncode != 0:
        return False, f"WRAP PASS printed but exit code {returncode}"
    return True, ""


def simulate(command, log, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output, returncode = result.stdout + result.stderr, result.returncode
    except FileNotFoundError:
        output, returncode = f"{command[0]} not found\n", 127
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        returncode = 124
    log.write_text(output)
    passed, reason = verdict(output, returncode)
    return passed, reason, time.monotonic() - start, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL under test")
    parser.add_argument("--out", default=str(ROOT / "build" / "wrap" / "run"))
    parser.add_argument("--simulators", default="verilator,simulator",
                        help="comma list: verilator, and simulator for the command in SIMULATOR")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("cases", nargs="*", default=CASES)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = source_files(pathlib.Path(arguments.rtl).resolve())
    simulators = [name for name in arguments.simulators.split(",") if name]
    if not simulators or set(simulators) - {"verilator", "simulator"}:
        raise SystemExit(f"run_wrap: unknown simulator list {arguments.simulators}")

    prepared = {}
    for name in arguments.cases:
        if name not in gen_cases.CASE_LIST:
            raise SystemExit(f"run_wrap: no case {name}")
        prepared[name] = prepare(name, out)
        print(f"case {name}: {', '.join(prepared[name][2])}")

    failures = 0
    runs = 0
    for simulator in simulators:
        folder = out / simulator
        folder.mkdir(exist_ok=True)
        if simulator == "verilator":
            problem = build_verilator(files, folder)
            if problem:
                print(f"FAIL  verilator: {problem}")
                failures += len(prepared)
                runs += len(prepared)
                continue
            base = [str(folder / "obj" / TB_TOP)]
        else:
            command = os.environ.get("SIMULATOR", "")
            if not command:
                print("FAIL  simulator: SIMULATOR is not set")
                failures += len(prepared)
                runs += len(prepared)
                continue
            listing = folder / "files.f"
            listing.write_text("\n".join(files) + "\n")
            base = shlex.split(command) + ["-f", str(listing), "--top", TB_TOP]

        for name, (stimulus, expected, _) in prepared.items():
            command = base + [f"+case={name}", f"+stim={stimulus}", f"+exp={expected}",
                              f"+period_ns={PERIOD_NS}"]
            passed, reason, seconds, output = simulate(command, folder / f"{name}.log", arguments.timeout)
            wraps = sum(1 for line in output.splitlines() if line.startswith("wrap "))
            runs += 1
            failures += not passed
            status = "pass" if passed else "FAIL"
            print(f"{status:5s} {simulator:10s} {name:8s} {seconds:6.1f} s  {wraps:2d} counters wrapped {reason}")

    print(f"{runs - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
