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

from model.cgp_model import (CALL, COUNTERS, CTRL_RESET, FLUSH, MASK42, MASK48,  # noqa: E402
                             RESERVED, RETURN, Event, Miss, Rules, Stimulus, cgp_key,
                             line_delta, line_of, prefetch_line)
from model.cgp_model import simulate as simulate_rules  # noqa: E402

RULES = Rules()


def simulate(stimulus):
    return simulate_rules(stimulus, RULES)

CASES = ROOT / "tests" / "cases"
START = 300
IDLE_THREAD = 7
UNSAVED_SLOT = 3


# ----------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------

class Builder:
    def __init__(self, cycles, delay=14, ctrl=CTRL_RESET):
        self.stim = Stimulus(cycles=cycles, completion_delay=delay, ctrl=ctrl)

    def call(self, cycle, thread, pc, target, save=0, slot=0, measure=0):
        event = Event(cycle, CALL, thread, pc, target, save, slot, measure)
        self.stim.events.append(event)
        return event

    def ret(self, cycle, thread, save=0, slot=0, pc=0x7000_0000, target=0x7100_0000):
        event = Event(cycle, RETURN, thread, pc, target, save, slot)
        self.stim.events.append(event)
        return event

    def flush(self, cycle, thread, slot):
        event = Event(cycle, FLUSH, thread, 0, 0, 0, slot)
        self.stim.events.append(event)
        return event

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

    def evict(self, cycle, lines, keep=(), thread=IDLE_THREAD):
        """Demand misses on an idle thread that leave only `keep` in the filter."""
        for number, line in enumerate(lines):
            self.miss(cycle + number, thread, line if line in keep else line ^ 0x400)
        return cycle + len(lines)

    def quiet_evict(self, cycle, lines, thread=IDLE_THREAD):
        """Flush the thread first, so that it collects none of its own misses."""
        self.flush(cycle, thread, UNSAVED_SLOT)
        return self.evict(cycle + 2, lines, thread=thread) + 30


def burst_lines(model, accept_edge):
    return [r.line for r in model.requests if r.prefetch and r.burst == accept_edge]


def site_for(entry, site, bank, index, is_return=0):
    """Site moved so that the key falls in the given bank and set.

    Site bits 44:35 land on key bits 9:0 after the rotation, and on no
    other key bit.
    """
    old_bank, old_index, _ = cgp_key(entry, site, is_return)
    change = ((old_index << 2) | old_bank) ^ ((index << 2) | bank)
    return site ^ (change << 35)


def lines_of(entry, deltas):
    return [prefetch_line(line_of(entry), delta) for delta in deltas]


def recorded(entry, lines):
    """Lines that a collecting context keeps from its misses, in slot order."""
    kept = []
    for line in lines:
        delta = line_delta(line, line_of(entry))
        if delta is not None and line not in kept and len(kept) < 6:
            kept.append(line)
    return kept


def check_bursts(model, checks, text):
    for event, lines in checks:
        seen = burst_lines(model, event.accepted)
        expect(sorted(seen) == sorted(lines),
               f"{text}: burst of the event at {event.cycle} gives {len(seen)} lines, "
               f"{len(lines)} expected")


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
    build = Builder(0)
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

    # Wrap-around and restores on every thread
    checks = []
    cycle = max(event.cycle for event in build.stim.events) + 100
    build.stim.cycles = stack_checks(build, cycle, checks)

    model = simulate(build.stim)
    check_bursts(model, checks, "stack")
    expect(sorted(burst_lines(model, checkpoint_check)) == sorted(lines),
           "checkpoint must restore G as the current function")
    expect(model.counters["STACK_OVERFLOWS"] == 3, "overflows")
    expect(model.counters["STACK_UNDERFLOWS"] == 5, "underflows")
    return build.stim, model


# ----------------------------------------------------------------------
# Stack wrap-around and checkpoint restores
# ----------------------------------------------------------------------

BIT_PATTERNS = (0, MASK48, 0x5555_5555_5555, 0xAAAA_AAAA_AAAA)


def wrap_sequence(thread):
    """Sixteen nested calls of one thread, with sites and entries using every bit."""
    # The number in bits 44:38 spreads the return keys over the sets
    spread = (1 << 38) | (1 << 8)
    sites = [BIT_PATTERNS[i % 4] ^ (((thread << 4) | i) * spread) for i in range(16)]
    targets = [(BIT_PATTERNS[(i + 1) % 4] ^ (((thread << 4) | i) << 24)) & ~0x3F
               for i in range(16)]
    for values, used in ((sites, MASK48), (targets[:-1], MASK48 & ~0x3F)):
        union, common = 0, used
        for value in values:
            union |= value
            common &= value
        expect(union == used and common == 0, "wrap sequence must use every bit at 0 and at 1")
    callers = [0] + targets[:-1]
    lines = []
    for i, caller in enumerate(callers):
        deltas = (1 + i + 16 * thread, 300 + i + 16 * thread)
        if line_of(caller) >= 1 << 41:
            deltas = tuple(-delta for delta in deltas)
        lines.append(lines_of(caller, deltas))
    return sites, targets, lines


def play_wrap(build, cycle, thread, sequence, train, checks):
    """Flush, sixteen calls, sixteen returns, and a call that ends the last return context.

    The final call leaves the pointer one place further on, so the next
    sequence of the thread pops across pointer 0 at another depth.
    """
    sites, targets, lines = sequence
    build.flush(cycle, thread, UNSAVED_SLOT)
    for i in range(16):
        build.call(cycle + 2 + i, thread, sites[i], targets[i])
    cycle += 20
    for i in range(15, -1, -1):
        event = build.ret(cycle, thread)
        if train:
            for step, line in enumerate(lines[i]):
                build.miss(cycle + 1 + step, thread, line)
        else:
            checks.append((event, lines[i]))
        cycle += 6
    build.call(cycle, thread, 0x0F00_0000_0000 + (thread << 4), 0x0E00_0000_0000 + (thread << 20))
    return cycle + 4


def restore_keys(thread):
    names = ("z", "w", "v", "b", "c")
    sites = {name: (0x0B00_0000_0000 + (number << 12) + (thread << 4))
             ^ ((thread * 8 + number + 64) << 38)
             for number, name in enumerate(names)}
    targets = {name: 0x0C00_0000_0000 + (number << 32) + (thread << 24)
               for number, name in enumerate(names)}
    lines = lines_of(targets["z"], (5 + thread, 50 + thread))
    return sites, targets, lines


def train_restore(build, cycle, thread):
    """Return context of B called from Z, the context that the restore test reads."""
    sites, targets, lines = restore_keys(thread)
    build.flush(cycle, thread, UNSAVED_SLOT)
    build.call(cycle + 2, thread, sites["z"], targets["z"])
    build.call(cycle + 4, thread, sites["b"], targets["b"])
    build.ret(cycle + 6, thread)
    for step, line in enumerate(lines):
        build.miss(cycle + 7 + step, thread, line)
    build.ret(cycle + 12, thread)
    build.flush(cycle + 16, thread, UNSAVED_SLOT)
    return cycle + 20


def play_restore(build, cycle, thread, checks):
    """A checkpoint of count 0 is restored between two deeper ones.

    The slot below its pointer holds a live entry of the later checkpoint,
    which the empty restore must leave alone.
    """
    sites, targets, lines = restore_keys(thread)
    build.flush(cycle, thread, UNSAVED_SLOT)
    build.call(cycle + 2, thread, sites["z"], targets["z"], save=1, slot=1)
    build.call(cycle + 4, thread, sites["w"], targets["w"])
    build.flush(cycle + 6, thread, UNSAVED_SLOT)
    build.call(cycle + 8, thread, sites["v"], targets["v"])
    build.ret(cycle + 10, thread, save=1, slot=0)
    build.flush(cycle + 12, thread, 1)
    build.call(cycle + 14, thread, sites["b"], targets["b"])
    build.call(cycle + 16, thread, sites["c"], targets["c"], save=1, slot=2)
    build.flush(cycle + 18, thread, 0)
    build.flush(cycle + 20, thread, 2)
    build.ret(cycle + 22, thread)
    checks.append((build.ret(cycle + 28, thread), lines))
    build.ret(cycle + 34, thread)
    build.flush(cycle + 40, thread, UNSAVED_SLOT)
    return cycle + 44


def stack_checks(build, cycle, checks):
    sequences = [wrap_sequence(thread) for thread in range(8)]
    for thread in range(8):
        cycle = play_wrap(build, cycle, thread, sequences[thread], True, checks)
    for thread in range(8):
        cycle = train_restore(build, cycle, thread)

    lines = [line for sequence in sequences for value in sequence[2] for line in value]
    lines += [line for thread in range(8) for line in restore_keys(thread)[2]]
    cycle = build.quiet_evict(cycle + 20, lines)

    # Each thread replays the sequence that the thread below it trained
    for thread in range(8):
        cycle = play_wrap(build, cycle, thread, sequences[(thread + 7) % 8], False, checks)
    for thread in range(8):
        cycle = play_restore(build, cycle, thread, checks)
    return cycle + 100


# ----------------------------------------------------------------------
# Table case
# ----------------------------------------------------------------------

GRID_SETS = (0x3C, 0xC3)
TABLE_SITE = 0x0123_4567_89A8


def table_grid(build, cycle, checks):
    """Every bank-way of two sets filled, read, rewritten in reverse order, read."""
    keys = []
    for index in GRID_SETS:
        for bank in range(4):
            for way in range(4):
                number = len(keys)
                entry = 0x51_0000_0000 + (number << 24)
                site = site_for(entry, TABLE_SITE, bank, index)
                keys.append((entry, site))
    tags = {cgp_key(entry, site, 0) for entry, site in keys}
    expect(len(tags) == len(keys), "grid keys must differ")

    def rounds(order, shift, cycle):
        lines = {}
        for number in order:
            entry, site = keys[number]
            deltas = [shift + 9 * number + step * (step + 3) - 40 for step in range(6)]
            lines[number] = lines_of(entry, deltas)
            build.train(cycle, number % 7, site, entry, deltas)
            cycle += 16
        cycle = build.quiet_evict(cycle + 20, [line for number in order for line in lines[number]])
        for number in order:
            entry, site = keys[number]
            event = build.call(cycle, number % 7, site, entry)
            build.ret(cycle + 6, number % 7)
            checks.append((event, lines[number]))
            cycle += 10
        return cycle + 20

    order = list(range(len(keys)))
    cycle = rounds(order, 0, cycle)
    cycle = rounds(order[::-1], 300, cycle)
    return cycle


def table_allocation(build, cycle, checks):
    """One thread takes the way of another thread's open context, in every bank.

    The victim of the second lookup differs from the open context's way,
    because a third thread writes that way in between.
    """
    scenarios = []
    for owner in range(8):
        for bank in range(4):
            index = 0x40 + owner * 4 + bank
            number = len(scenarios)
            entries = [0x60_0000_0000 + (number << 26) + (key << 22) for key in range(4)]
            sites = [site_for(entry, 0x0987_0000_0040 + (key << 2), bank, index)
                     for key, entry in enumerate(entries)]
            taker = (owner + 1 + bank) % 8
            third = (owner + 5 + bank % 2) % 8
            scenarios.append((owner, taker, third, entries, sites))

    # Ways 0 and 1 of each set
    preload = {}
    for key in range(2):
        for number, (_, _, _, entries, sites) in enumerate(scenarios):
            deltas = [5 + key, -17 - number]
            preload[number, key] = lines_of(entries[key], deltas)
            build.train(cycle, (number + key) % 8, sites[key], entries[key], deltas)
            cycle += 5
        cycle += 40

    # Third thread writes way 2 between the two lookups of one key
    final = {}
    for number, (owner, taker, third, entries, sites) in enumerate(scenarios):
        build.call(cycle, third, sites[2], entries[2])
        build.miss(cycle + 1, third, prefetch_line(line_of(entries[2]), 3))
        build.ret(cycle + 5, third)
        build.call(cycle + 1, owner, sites[3], entries[3])
        for step, delta in enumerate((11, 12)):
            build.miss(cycle + 2 + step, owner, prefetch_line(line_of(entries[3]), delta))
        build.call(cycle + 9, taker, sites[3], entries[3])
        final[number] = lines_of(entries[3], (21, -22))
        for step, line in enumerate(final[number]):
            build.miss(cycle + 10 + step, taker, line)
        build.ret(cycle + 14, owner)
        build.ret(cycle + 18, taker)
        cycle += 24

    # Read back both preloaded ways and the shared key
    lines = [line for value in list(preload.values()) + list(final.values()) for line in value]
    cycle = build.quiet_evict(cycle + 20, lines)
    for number, (owner, taker, third, entries, sites) in enumerate(scenarios):
        for key, expected in ((0, preload[number, 0]), (1, preload[number, 1]), (3, final[number])):
            thread = (number + key + 3) % 7
            event = build.call(cycle, thread, sites[key], entries[key])
            build.ret(cycle + 5, thread)
            checks.append((event, expected))
            cycle += 9
    return cycle + 20


def table_deltas(build, cycle, checks):
    """Deltas with every bit of every slot at 0 and at 1, each seen twice."""
    patterns = [
        [0xFFFF ^ (1 << slot) for slot in range(6)],
        [0xFFFF ^ (1 << (slot + 8)) for slot in range(6)],
        [1 << slot for slot in range(6)],
        [1 << (slot + 8) for slot in range(6)],
    ]
    contexts = []
    for thread in range(8):
        for number, pattern in enumerate(patterns):
            deltas = [value - 0x10000 if value & 0x8000 else value for value in pattern]
            entry = 0x70_0000_0000 + ((thread * 4 + number) << 27)
            site = 0x0ACE_0000_0100 + (thread << 12) + (number << 4)
            misses = []
            for slot, delta in enumerate(deltas):
                misses.append(delta)
                if slot < 5:
                    misses.append(delta)
                if slot in (2, 4):
                    misses.append(deltas[slot - 2])
            misses.insert(3, 32768 if number % 2 else -32769)
            lines = lines_of(entry, misses)
            contexts.append((thread, entry, site, lines))

    # Entries at the top of the address space, with misses just past it
    for thread in (2, 5):
        entry = MASK48 - 0x3FF - (thread << 9)
        site = 0x0ACE_0000_8000 + (thread << 4)
        lines = [(line_of(entry) + delta) & MASK42 for delta in (-2, 40, 3, -9, 20)]
        contexts.append((thread, entry, site, lines))

    for thread, entry, site, lines in contexts:
        build.call(cycle, thread, site, entry)
        for step, line in enumerate(lines):
            build.miss(cycle + 1 + step, thread, line)
        build.ret(cycle + len(lines) + 6, thread)
        cycle += len(lines) + 10

    kept = [recorded(entry, lines) for _, entry, _, lines in contexts]
    cycle = build.quiet_evict(cycle + 20, [line for value in kept for line in value])
    for (thread, entry, site, _), expected in zip(contexts, kept):
        reader = (thread + 3) % 7
        event = build.call(cycle, reader, site, entry)
        build.ret(cycle + 6, reader)
        checks.append((event, expected))
        cycle += 10
    return cycle + 20


def table_alias(build, cycle, checks):
    """Pairs of calls whose sites, or entries, differ in one bit only.

    A bit lost anywhere on the way to the key would make both calls one
    context, and the second training would replace the first entry.
    """
    pairs = []
    for bit in range(48):
        site = 0x0246_8ACE_1357 ^ ((bit + 64) << 38)
        entry = 0x48_0000_0000 + (bit << 28)
        pairs.append(((entry, site), (entry, site ^ (1 << bit))))
    for bit in range(4, 48):
        site = 0x0975_3108_6420 ^ ((bit + 16) << 38)
        entry = (0x2A_0000_0000 + ((bit + 64) << 24)) & ~(1 << bit)
        pairs.append(((entry, site), (entry | (1 << bit), site)))

    contexts = []
    for number, pair in enumerate(pairs):
        for member, (entry, site) in enumerate(pair):
            # Unique deltas under 1024, so no eviction line is another context's line
            deltas = (1 + 4 * number + 2 * member, 2 + 4 * number + 2 * member)
            if line_of(entry) >= 1 << 41:
                deltas = tuple(-delta for delta in deltas)
            thread = (number + member) % 7
            build.train(cycle, thread, site, entry, deltas)
            contexts.append((entry, site, lines_of(entry, deltas)))
            cycle += 12

    cycle = build.quiet_evict(cycle + 20, [line for _, _, lines in contexts for line in lines])
    for number, (entry, site, lines) in enumerate(contexts):
        thread = (number + 4) % 7
        event = build.call(cycle, thread, site, entry)
        build.ret(cycle + 5, thread)
        checks.append((event, lines))
        cycle += 8
    return cycle + 20


def case_table(rng):
    build = Builder(0)
    checks = []
    cycle = table_grid(build, START, checks)
    cycle = table_allocation(build, cycle, checks)
    cycle = table_deltas(build, cycle, checks)
    cycle = table_alias(build, cycle, checks)
    build.stim.cycles = cycle + 200
    model = simulate(build.stim)
    check_bursts(model, checks, "table")
    expect(model.counters["UPDATES_DROPPED_FULL"] == 0, "no update may be lost in the table case")
    expect(model.counters["HITS_DROPPED"] == 0, "no hit may be lost in the table case")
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
    "table": case_table,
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
