#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Writes testbench stimulus and expected results
# ----------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.cgp_model import (CALL, COUNTERS, CTRL_RESET, FLUSH, RESERVED, RETURN,  # noqa: E402
                             Event, Miss, Rules, Stimulus, line_of, prefetch_line)
from model.cgp_model import simulate as simulate_rules  # noqa: E402

RULES = Rules()


def simulate(stimulus):
    return simulate_rules(stimulus, RULES)

CASES = ROOT / "tests" / "cases"
START = 300
IDLE_THREAD = 7


# ----------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------

class Builder:
    def __init__(self, cycles, delay=14, ctrl=CTRL_RESET):
        self.stim = Stimulus(cycles=cycles, completion_delay=delay, ctrl=ctrl)

    def call(self, cycle, thread, pc, target, save=0, slot=0, measure=0):
        self.stim.events.append(Event(cycle, CALL, thread, pc, target, save, slot, measure))

    def ret(self, cycle, thread, save=0, slot=0, pc=0x7000_0000, target=0x7100_0000):
        self.stim.events.append(Event(cycle, RETURN, thread, pc, target, save, slot))

    def flush(self, cycle, thread, slot):
        self.stim.events.append(Event(cycle, FLUSH, thread, 0, 0, 0, slot))

    def reserved(self, cycle, thread):
        self.stim.events.append(Event(cycle, RESERVED, thread, 0x55, 0xAA, 1, 1))

    def miss(self, cycle, thread, line):
        self.stim.misses.append(Miss(cycle, thread, line))

    def ready(self, cycle, level):
        self.stim.ready.append((cycle, level))

    def train(self, cycle, thread, pc, target, deltas, end_kind=RETURN):
        """Call, one miss per delta, then an event that ends the context."""
        self.call(cycle, thread, pc, target)
        for number, delta in enumerate(deltas):
            self.miss(cycle + 1 + number, thread, prefetch_line(line_of(target), delta))
        end = cycle + max(8, len(deltas) + 6)
        if end_kind == RETURN:
            self.ret(end, thread)
        return end

    def evict(self, cycle, lines, keep=()):
        """Demand misses on an idle thread that leave only `keep` in the filter."""
        for number, line in enumerate(lines):
            self.miss(cycle + number, IDLE_THREAD, line if line in keep else line ^ 0x400)
        return cycle + len(lines)


def burst_lines(model, accept_edge):
    return [r.line for r in model.requests if r.prefetch and r.burst == accept_edge]


def expect(condition, text):
    if not condition:
        raise SystemExit(f"gen_cases: {text}")


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

def case_smoke(rng):
    build = Builder(1400)
    build.call(20, 0, 0x1000, 0x4_0000)
    build.call(30, 0, 0x4_0100, 0x8_0000)
    build.ret(40, 0)
    build.miss(50, 1, 0x1234)

    entry = 0x12_3456_7800
    deltas = [4, 5, 6, 7, -3, 40]
    end = build.train(START, 1, 0x2000_0040, entry, deltas)
    lines = [prefetch_line(line_of(entry), d) for d in deltas]
    build.evict(end + 20, lines)
    build.call(end + 60, 1, 0x2000_0040, entry)
    build.flush(end + 90, 1, 0)
    build.reserved(end + 100, 2)
    build.ret(end + 110, 2)
    model = simulate(build.stim)
    expect(sorted(burst_lines(model, end + 60)) == sorted(lines), "smoke burst")
    return build.stim, model


def case_review(rng):
    build = Builder(2600)
    entry = 0x40_0000_1000
    site = 0x3_0000_0200

    # Two threads enter one context in overlapping windows
    first = [3, 9, 14, 21]
    second = [5, 11, 17]
    cycle = START
    build.call(cycle, 0, site, entry)
    for number, delta in enumerate(first):
        build.miss(cycle + 2 + number, 0, prefetch_line(line_of(entry), delta))
    build.call(cycle + 6, 1, site, entry)
    for number, delta in enumerate(second):
        build.miss(cycle + 9 + number, 1, prefetch_line(line_of(entry), delta))
    build.ret(cycle + 20, 0)
    build.ret(cycle + 24, 1)
    later = cycle + 120
    lines = [prefetch_line(line_of(entry), d) for d in second]
    build.evict(later - 40, lines + [prefetch_line(line_of(entry), d) for d in first])
    build.call(later, 2, site, entry)
    overlap_check = (later, lines)

    # Adjacent lookups of one key
    entry_b = 0x41_0000_2000
    cycle = later + 60
    build.call(cycle, 3, site, entry_b)
    build.call(cycle + 1, 4, site, entry_b)
    build.miss(cycle + 3, 3, prefetch_line(line_of(entry_b), 2))
    build.miss(cycle + 4, 4, prefetch_line(line_of(entry_b), 6))
    build.ret(cycle + 12, 3)
    build.ret(cycle + 13, 4)
    build.evict(cycle + 30, [prefetch_line(line_of(entry_b), d) for d in (2, 6)])
    build.call(cycle + 80, 5, site, entry_b)
    adjacent_check = (cycle + 80, [prefetch_line(line_of(entry_b), 6)])

    # Lookup behind the queued update of its own key
    entry_c = 0x42_0000_3000
    cycle += 150
    deltas = [1, 2, 3]
    end = build.train(cycle, 0, site, entry_c, deltas)
    build.evict(cycle + 4, [prefetch_line(line_of(entry_c), d) for d in deltas])
    build.call(end + 1, 1, site, entry_c)
    queued_check = end + 1

    # Call and return at every spacing from 1 to 6
    cycle = end + 100
    for spacing in range(1, 7):
        build.call(cycle, 3, 0x9000 + spacing * 64, 0x50_0000_0000 + spacing * 0x10000)
        build.miss(cycle, 3, line_of(0x50_0000_0000 + spacing * 0x10000) + 1)
        build.ret(cycle + spacing, 3)
        cycle += 30

    # Calls during the sweep
    for number in range(6):
        build.call(40 + 17 * number, number, 0x100 * number, 0x60_0000_0000 + 0x1000 * number)
    build.ret(240, 0)
    build.ret(252, 1)
    build.ret(253, 2)
    build.call(251, 3, 0x100, 0x60_0000_0100)
    build.call(256, 4, 0x100, 0x60_0000_0200)

    # Hits on consecutive events of eight threads
    cycle += 40
    entries = [0x70_0000_0000 + 0x100_0000 * t + (t << 12) for t in range(8)]
    for thread in range(8):
        build.train(cycle + 14 * thread, thread, 0x5000 + thread, entries[thread],
                    [1, 2, 3, 4, 5, 6])
    cycle += 14 * 8 + 30
    for thread in range(8):
        build.evict(cycle + 7 * thread, [prefetch_line(line_of(entries[thread]), d)
                                         for d in range(1, 7)])
    cycle += 100
    for thread in range(8):
        build.call(cycle + thread, thread, 0x5000 + thread, entries[thread])
    hits_cycle = cycle

    model = simulate(build.stim)
    expect(sorted(burst_lines(model, overlap_check[0])) == sorted(overlap_check[1]),
           "overlapping contexts must leave one way with the later deltas")
    expect(burst_lines(model, adjacent_check[0]) == adjacent_check[1], "adjacent lookups")
    expect(sorted(burst_lines(model, queued_check)) ==
           sorted(prefetch_line(line_of(entry_c), d) for d in deltas), "queued update bypass")
    expect(model.counters["UPDATES_DROPPED_STALE"] > 0, "stale updates")
    expect(model.counters["HITS_DROPPED"] > 0, "dropped hits")
    expect(hits_cycle < build.stim.cycles, "length")
    return build.stim, model


def case_stack(rng):
    build = Builder(1800)
    cycle = START
    f_entry, g_entry, h_entry = 0x10_0000_0000, 0x11_0000_0000, 0x12_0000_0000
    f_site, g_site, h_site = 0x1_0000_0010, 0x1_0000_0020, 0x1_0000_0030

    # Train the return into G from H
    build.call(cycle, 0, f_site, f_entry)
    build.call(cycle + 2, 0, g_site, g_entry)
    build.call(cycle + 4, 0, h_site, h_entry)
    build.ret(cycle + 6, 0)
    for number, delta in enumerate([7, 8, 9]):
        build.miss(cycle + 8 + number, 0, prefetch_line(line_of(g_entry), delta))
    build.ret(cycle + 20, 0)
    build.ret(cycle + 22, 0)
    lines = [prefetch_line(line_of(g_entry), d) for d in (7, 8, 9)]
    build.evict(cycle + 40, lines)

    # Checkpoint after its own call, wrong-path return, flush
    cycle += 80
    build.call(cycle, 1, f_site, f_entry)
    build.call(cycle + 2, 1, g_site, g_entry, save=1, slot=2)
    build.ret(cycle + 4, 1)
    build.flush(cycle + 6, 1, 2)
    build.call(cycle + 8, 1, h_site, h_entry)
    build.ret(cycle + 10, 1)
    checkpoint_check = cycle + 10

    # Flush after a wrong-path call and after a wrong-path return
    cycle += 60
    build.call(cycle, 2, f_site, f_entry, save=1, slot=0)
    build.call(cycle + 3, 2, g_site, g_entry)
    build.miss(cycle + 5, 2, line_of(g_entry) + 3)
    build.flush(cycle + 9, 2, 0)
    build.miss(cycle + 11, 2, line_of(f_entry) + 3)
    build.call(cycle + 20, 2, g_site, 0x13_0000_0000, save=1, slot=1)
    build.miss(cycle + 22, 2, line_of(0x13_0000_0000) + 5)
    build.ret(cycle + 30, 2)
    build.miss(cycle + 32, 2, line_of(f_entry) + 9)
    build.flush(cycle + 40, 2, 1)
    build.miss(cycle + 42, 2, line_of(0x13_0000_0000) + 6)
    build.ret(cycle + 50, 2)

    # Overflow and underflow
    cycle += 100
    for number in range(19):
        build.call(cycle + 2 * number, 3, 0x2_0000_0000 + number * 16, 0x20_0000_0000 + number * 4096)
    cycle += 40
    for number in range(18):
        build.ret(cycle + 2 * number, 3)
    cycle += 40
    build.ret(cycle, 4)
    build.ret(cycle + 1, 4)

    # Flush to a slot never saved, then calls with the entry unknown
    build.flush(cycle + 10, 5, 3)
    build.call(cycle + 12, 5, 0x3_0000_0000, 0x30_0000_0000)
    build.ret(cycle + 20, 5)
    build.ret(cycle + 22, 5)

    model = simulate(build.stim)
    expect(sorted(burst_lines(model, checkpoint_check)) == sorted(lines),
           "checkpoint must restore G as the current function")
    expect(model.counters["STACK_OVERFLOWS"] == 3, "overflows")
    expect(model.counters["STACK_UNDERFLOWS"] == 5, "underflows")
    return build.stim, model


def random_traffic(rng, ctrl):
    delay = rng.randint(4, 20)
    build = Builder(3400, delay=delay, ctrl=ctrl)
    functions = [rng.randrange(1 << 40) << 6 for _ in range(6)]
    sites = [rng.randrange(1 << 44) << 2 for _ in range(4)]
    cycle = 150
    current = [functions[0]] * 8
    while cycle < 2900:
        thread = rng.randrange(8)
        choice = rng.random()
        if choice < 0.45:
            target = rng.choice(functions)
            build.call(cycle, thread, rng.choice(sites), target, rng.random() < 0.3, rng.randrange(4))
            current[thread] = target
        elif choice < 0.8:
            build.ret(cycle, thread, rng.random() < 0.2, rng.randrange(4))
        elif choice < 0.92:
            build.flush(cycle, thread, rng.randrange(4))
        else:
            build.reserved(cycle, thread)
        for _ in range(rng.randrange(3)):
            line = line_of(rng.choice(current)) + rng.randrange(-40, 40)
            build.miss(cycle + rng.randrange(6), rng.randrange(8), line)
        cycle += rng.choice([1, 1, 2, 3, 5, 8, 13])
    level = 1
    for step in range(200, 3000, 37):
        level = 1 if rng.random() < 0.7 else 0
        build.ready(step, level)
    build.ready(3000, 1)
    return build.stim, simulate(build.stim)


def case_random1(rng):
    return random_traffic(rng, CTRL_RESET)


def case_random2(rng):
    return random_traffic(rng, 0x23)


def workload(delay):
    build = Builder(2200, delay=delay)
    deltas = [0, 1, 2, 3, 4, 5]
    contexts = 16
    base = 0x20_0000_0000
    entries = [base + (index << 16) for index in range(contexts)]
    sites = [0x4_0000_0000 + (index << 37) for index in range(contexts)]
    cycle = START
    for index in range(contexts):
        build.train(cycle, index % 8, sites[index], entries[index], deltas)
        cycle += 16
    cycle += 40
    first = cycle
    number = 0
    while cycle < first + 1160:
        index = number % contexts
        build.call(cycle, index % 8, sites[index], entries[index])
        cycle += 4
        number += 1
    build.stim.window = (first + 60, first + 60 + 1020)
    return build.stim, simulate(build.stim)


def case_workload(rng):
    return workload(14)


def case_slow(rng):
    return workload(16)


def case_latency(rng):
    build = Builder(1000)
    entry = 0x33_0000_0000
    site = 0x5_0000_0100
    deltas = [8, 9, 10, 11, 20, 33]
    lines = [prefetch_line(line_of(entry), d) for d in deltas]
    end = build.train(START, 0, site, entry, deltas)
    cycle = end + 40
    for screened in range(4):
        build.evict(cycle, lines, keep=lines[:screened])
        build.call(cycle + 40, 0, site, entry, measure=1)
        cycle += 120
    return build.stim, simulate(build.stim)


CASE_LIST = {
    "smoke": case_smoke,
    "review": case_review,
    "stack": case_stack,
    "random1": case_random1,
    "random2": case_random2,
    "latency": case_latency,
    "workload": case_workload,
    "slow": case_slow,
}


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def write_case(name, stim, model, seed):
    changed = [f"{k}={v}" for k, v in vars(RULES).items() if getattr(Rules(), k) != v]
    rules = f", rules {' '.join(changed)}" if changed else ""
    head = f"# tests/gen_cases.py made this file, seed {seed}{rules}\n"
    if not model.quiet():
        raise SystemExit(f"gen_cases: case {name} is not idle at its last cycle")

    window = stim.window or (0, 0)
    lines = [head, f"C {stim.cycles} {stim.completion_delay} {stim.ctrl:08x} {window[0]} {window[1]}\n"]
    for event in sorted(stim.events, key=lambda e: e.cycle):
        lines.append(f"E {event.cycle} {event.kind} {event.thread} {event.pc:012x} "
                     f"{event.target:012x} {int(event.save)} {event.slot} {event.measure}\n")
    for miss in sorted(stim.misses, key=lambda m: m.cycle):
        lines.append(f"M {miss.cycle} {miss.thread} {miss.line:011x}\n")
    for cycle, level in sorted(stim.ready):
        lines.append(f"R {cycle} {level}\n")
    lines.append("X\n")
    (CASES / f"{name}.stim").write_text("".join(lines))

    lines = [head]
    for request in model.requests:
        lines.append(f"Q {request.appear} {request.accept} {request.line:011x} "
                     f"{request.thread} {request.prefetch} {request.tag}\n")
    for offset, counter in COUNTERS:
        lines.append(f"K {offset:03x} {model.counters[counter] & 0xFFFF_FFFF:08x}\n")
    for event in stim.events:
        if event.measure:
            latency = model.burst_latency(event.accepted)
            if latency is None:
                raise SystemExit(f"gen_cases: measured event at {event.cycle} made no prefetch")
            lines.append(f"L {event.accepted} {latency}\n")
    if stim.window:
        count, length = model.window_rate(*stim.window)
        lines.append(f"H {count} {length}\n")
    lines.append("X\n")
    (CASES / f"{name}.exp").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rule", action="append", default=[],
                        help="override a cycle rule of the model, NAME=INTEGER")
    parser.add_argument("cases", nargs="*", default=list(CASE_LIST))
    arguments = parser.parse_args()
    for setting in arguments.rule:
        name, value = setting.split("=")
        if not hasattr(RULES, name):
            raise SystemExit(f"gen_cases: no rule {name}")
        setattr(RULES, name, type(getattr(RULES, name))(int(value)))

    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        rng = random.Random(f"{arguments.seed}:{name}")
        stim, model = CASE_LIST[name](rng)
        write_case(name, stim, model, arguments.seed)
        summary = " ".join(f"{k}={v}" for k, v in model.counters.items() if v)
        print(f"{name:10s} requests={len(model.requests):5d} {summary}")
        if stim.window:
            count, length = model.window_rate(*stim.window)
            print(f"{'':10s} window {count}/{length} = {count / length:.3f}")


if __name__ == "__main__":
    main()
