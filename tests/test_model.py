# ----------------------------------------------------------------------
# test_model.py
# Quick checks of the reference model
# ----------------------------------------------------------------------

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model.cgp_model import (Event, Miss, Stimulus, cgp_key, line_delta, line_of,  # noqa: E402
                             prefetch_line, rotl48, simulate)

ENTRY = 0x33_0000_0000
SITE = 0x5_0000_0100
DELTAS = [8, 9, 10, 11, 20, 33]


def trained(delay=14, cycles=900):
    stim = Stimulus(cycles=cycles, completion_delay=delay)
    stim.events.append(Event(300, 0, 0, SITE, ENTRY))
    for number, delta in enumerate(DELTAS):
        stim.misses.append(Miss(301 + number, 0, prefetch_line(line_of(ENTRY), delta)))
    stim.events.append(Event(312, 1, 0))
    for number, delta in enumerate(DELTAS):
        stim.misses.append(Miss(340 + number, 7, prefetch_line(line_of(ENTRY), delta) ^ 0x400))
    stim.events.append(Event(400, 0, 0, SITE, ENTRY))
    return stim


# Hash
def test_rotate():
    assert rotl48(0x8000_0000_0000, 1) == 1
    assert rotl48(0x1234_5678_9ABC, 13) == ((0x1234_5678_9ABC << 13) | (0x1234_5678_9ABC >> 35)) & (2**48 - 1)


def test_key_known_values():
    assert cgp_key(0, 0, 0) == (0, 0, 0)
    assert cgp_key(0, 0, 1) == (1, 0x69, 0x696969 ^ 0x2969)
    assert cgp_key(0x40, 0, 0) == (0, 1, 0)
    assert cgp_key(0, 1 << 35, 0) == (1, 0, 0)


def test_delta_range():
    assert line_delta(100, 90) == 10
    assert line_delta(90, 100) == -10
    assert line_delta(40000, 0) is None
    assert line_delta(0, (1 << 42) - 5) is None
    assert line_delta((1 << 42) - 5, (1 << 42) - 1) == -4
    assert prefetch_line(3, -5) == (1 << 42) - 2


# Cycle behaviour
def test_uncontended_latency_is_six():
    model = simulate(trained())
    assert model.burst_latency(400) == 6
    lines = sorted(r.line for r in model.requests if r.prefetch)
    assert lines == sorted(prefetch_line(line_of(ENTRY), d) for d in DELTAS)


def test_early_end_drops_the_update():
    stim = trained()
    stim.events[1].cycle = 303
    model = simulate(stim)
    assert model.counters["UPDATES_DROPPED_STALE"] == 1
    assert model.counters["UPDATES_WRITTEN"] == 0


def test_tracker_limit_at_sixteen_cycles():
    stim = Stimulus(cycles=1400, completion_delay=16)
    for number in range(1100):
        stim.misses.append(Miss(20 + number, 7, 0x1000 + number))
    model = simulate(stim)
    count, length = model.window_rate(200, 200 + 18 * 50)
    assert count == 16 * 50


# Counters
def test_counters_start_at_zero():
    model = simulate(trained())
    assert model.register("UPDATES_WRITTEN") == model.counters["UPDATES_WRITTEN"] == 1
    assert model.register("PREFETCH_CANDIDATES") == 6


def test_counter_wraps_from_start_value():
    stim = trained()
    stim.counter_start = {"UPDATES_WRITTEN": 0xFFFF_FFFF, "PREFETCH_CANDIDATES": 0xFFFF_FFFE,
                          "EVENTS": 0xFFFF_FFF0}
    model = simulate(stim)
    assert model.register("UPDATES_WRITTEN") == 0
    assert model.register("PREFETCH_CANDIDATES") == 4
    assert model.register("EVENTS") == 0xFFFF_FFF3
    assert model.counters["UPDATES_WRITTEN"] == 1
