# ----------------------------------------------------------------------
# cgp_model.py
# Cycle-exact reference model of the prefetcher
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

MASK42 = (1 << 42) - 1
MASK48 = (1 << 48) - 1
MASK32 = (1 << 32) - 1

CALL = 0
RETURN = 1
FLUSH = 2
RESERVED = 3

THREADS = 8
STACK_DEPTH = 16
CHECKPOINTS = 4
BANKS = 4
WAYS = 4
SETS = 256
DELTAS = 6
UPDATE_SLOTS = 4
HIT_SLOTS = 4
PREFETCH_SLOTS = 16
TRACKER_SLOTS = 16
INSERT_SLOTS = 4
OUTPUT_SLOTS = 2
CTRL_RESET = 0x13

# Register map: offset, name
COUNTERS = [
    (0x010, "EVENTS"),
    (0x014, "LOOKUPS"),
    (0x018, "HITS"),
    (0x01C, "UPDATES_WRITTEN"),
    (0x020, "UPDATES_DROPPED_FULL"),
    (0x024, "UPDATES_DROPPED_STALE"),
    (0x028, "HITS_DROPPED"),
    (0x02C, "PREFETCH_CANDIDATES"),
    (0x030, "PREFETCH_FILTERED"),
    (0x034, "PREFETCH_DROPPED"),
    (0x038, "DEMAND_REQUESTS"),
    (0x03C, "PREFETCH_REQUESTS"),
    (0x040, "BAD_COMPLETIONS"),
    (0x044, "STACK_OVERFLOWS"),
    (0x048, "STACK_UNDERFLOWS"),
]


# ----------------------------------------------------------------------
# Key hash and address arithmetic
# ----------------------------------------------------------------------

def rotl48(value, amount):
    value &= MASK48
    return ((value << amount) | (value >> (48 - amount))) & MASK48


def cgp_key(entry, site, is_return):
    mixed = ((entry & MASK48) >> 4) ^ rotl48(site, 13)
    if is_return:
        mixed ^= 0xA5A5_A5A5_A5A5
    bank = mixed & 0x3
    index = (mixed >> 2) & 0xFF
    tag = ((mixed >> 10) & 0xFF_FFFF) ^ (mixed >> 34)
    return bank, index, tag


def line_of(address):
    return (address >> 6) & MASK42


def line_delta(line, entry_line):
    """Signed 16-bit delta, or None when it does not fit.

    The difference is taken without wrap-around, so a line just past the
    top of the address space is far from an entry near the top.
    """
    difference = (line & MASK42) - (entry_line & MASK42)
    if -32768 <= difference <= 32767:
        return difference
    return None


def prefetch_line(entry_line, delta):
    return (entry_line + delta) & MASK42


# ----------------------------------------------------------------------
# Cycle rules left open by the specification
# ----------------------------------------------------------------------

@dataclass
class Rules:
    # First cycle, counted from the first edge that samples ev_ready high,
    # in which the table sweep is no longer running.
    sweep_end: int = 254
    # Reserved events count in EVENTS, as the register map says.
    count_reserved: bool = True
    # A full queue frees no room for a push at the edge of its own pop.
    update_pop_credit: bool = False
    hit_pop_credit: bool = False
    prefetch_pop_credit: bool = False
    insert_pop_credit: bool = False
    # A lookup also compares with the update held in the collector output
    # register during its compare cycle.
    pending_includes_register: bool = True
    # A flush to a slot that was never saved keeps the stack pointer.
    unsaved_keeps_pointer: bool = True
    # A tag freed by a completion is given out from the next edge on.
    reuse_at_completion: bool = False


# ----------------------------------------------------------------------
# Stimulus and results
# ----------------------------------------------------------------------

@dataclass
class Event:
    cycle: int
    kind: int
    thread: int
    pc: int = 0
    target: int = 0
    save: int = 0
    slot: int = 0
    measure: int = 0


@dataclass
class Miss:
    cycle: int
    thread: int
    line: int


@dataclass
class Stimulus:
    cycles: int
    completion_delay: int = 14
    ctrl: int = CTRL_RESET
    events: list = field(default_factory=list)
    misses: list = field(default_factory=list)
    ready: list = field(default_factory=list)     # (cycle, level)
    window: tuple = None                          # (first edge, end edge)
    # Register value of a counter at edge 0, by name, for counters not at 0
    counter_start: dict = field(default_factory=dict)


@dataclass
class Request:
    load: int
    line: int
    thread: int
    prefetch: int
    tag: int
    burst: int = -1
    appear: int = -1
    accept: int = -1


@dataclass
class Update:
    bank: int
    index: int
    way: int
    entry: tuple
    loaded: int
    written: int = None
    dropped: int = None


# ----------------------------------------------------------------------
# Per-thread state
# ----------------------------------------------------------------------

class Thread:
    def __init__(self):
        self.entries = [(0, 0)] * STACK_DEPTH
        self.pointer = 0
        self.count = 0
        self.entry = 0
        self.known = False
        self.checkpoints = [None] * CHECKPOINTS
        self.ctxnum = 0

        # Collector
        self.start = -1
        self.collecting = False
        self.lookup = False
        self.result = None
        self.deltas = []


# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

class Model:
    def __init__(self, stimulus, rules=None):
        self.stim = stimulus
        self.rules = rules or Rules()
        self.ctrl = stimulus.ctrl
        self.delay = stimulus.completion_delay
        self.counters = {name: 0 for _, name in COUNTERS}
        self.requests = []
        self.latency = {}
        self.handshakes = []

        self.threads = [Thread() for _ in range(THREADS)]
        self.table = [[[(0, 0, 0, (0,) * DELTAS) for _ in range(SETS)]
                       for _ in range(WAYS)] for _ in range(BANKS)]
        self.filter = [[None] * 256 for _ in range(4)]

        self.ev_ready = True
        self.miss_ready = True
        self.event_register = None
        self.key_register = None
        self.address_stage = None
        self.read_stage = None
        self.hit_register = None
        self.hit_queue = []
        self.probes = []
        self.insert_buffer = []
        self.prefetch_queue = []
        self.output = []
        self.tracker = set()
        self.miss_skid = []
        self.miss_pipe = []
        self.update_register = None
        self.update_queue = []
        self.updates = []
        self.completions = {}

    @property
    def prefetch_enable(self):
        return self.ctrl & 1

    @property
    def learn_enable(self):
        return (self.ctrl >> 1) & 1

    @property
    def threshold(self):
        return (self.ctrl >> 4) & 3

    def register(self, name):
        """Counter as read over AHB, wrapping at 32 bits."""
        return (self.stim.counter_start.get(name, 0) + self.counters[name]) & MASK32

    def sweeping(self, cycle):
        return cycle < self.rules.sweep_end

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def run(self):
        events = sorted(self.stim.events, key=lambda e: e.cycle)
        misses = sorted(self.stim.misses, key=lambda m: m.cycle)
        ready = sorted(self.stim.ready)
        level = 1
        for edge in range(self.stim.cycles):
            while ready and ready[0][0] <= edge:
                level = ready.pop(0)[1]
            event = events[0] if events and events[0].cycle <= edge else None
            miss = misses[0] if misses and misses[0].cycle <= edge else None
            taken_event, taken_miss = self.edge(edge, event, miss, level)
            if taken_event:
                events.pop(0)
            if taken_miss:
                misses.pop(0)
        if events or misses:
            raise ValueError("stimulus left over at the last cycle")
        return self

    def quiet(self):
        return not (self.output or self.tracker or self.prefetch_queue or self.hit_queue
                    or self.miss_skid or self.update_queue or self.probes or self.completions)

    # ------------------------------------------------------------------
    # One rising edge of clk
    # ------------------------------------------------------------------

    def edge(self, edge, event, miss, l2_ready):
        before = edge - 1
        update_count = len(self.update_queue)
        insert_count = len(self.insert_buffer)

        # Update write, lookup owns the bank
        lookup_bank = self.key_register["bank"] if self.key_register else None
        if self.update_queue and not self.sweeping(before):
            head = self.update_queue[0]
            if head.bank != lookup_bank:
                self.table[head.bank][head.way][head.index] = head.entry
                head.written = edge
                self.update_queue.pop(0)
                self.counters["UPDATES_WRITTEN"] += 1

        # Table pipeline
        address_stage = None
        if self.key_register:
            key = self.key_register
            address_stage = dict(key)
            address_stage["ways"] = [self.table[key["bank"]][way][key["index"]]
                                     for way in range(WAYS)]
        read_stage = self.address_stage
        hit_register = self.compare(self.read_stage, before) if self.read_stage else None

        # Burst generator
        probes = self.burst(before)

        # Filter
        candidates = self.screen(before)
        probed = {line & 3 for line, _, _ in probes}
        for macro in range(4):
            if macro in probed:
                continue
            for position, line in enumerate(self.insert_buffer):
                if line & 3 == macro:
                    self.filter[macro][(line >> 2) & 0xFF] = line >> 10
                    self.insert_buffer.pop(position)
                    break

        # Arbiter
        self.arbiter(edge, before, candidates, l2_ready, insert_count)

        # Miss port
        taken_miss = False
        if miss is not None and self.miss_ready:
            self.miss_skid.append((miss.thread, miss.line))
            self.miss_pipe.append((edge + 3, miss.thread, miss.line))
            taken_miss = True
        self.miss_ready = len(self.miss_skid) < 2

        # Collector and stack
        if self.hit_register:
            result = self.hit_register
            thread = self.threads[result["thread"]]
            if thread.ctxnum == result["ctxnum"] and thread.lookup and thread.result is None:
                thread.result = result
        if self.update_register:
            room = update_count < UPDATE_SLOTS
            if self.rules.update_pop_credit:
                room = len(self.update_queue) < UPDATE_SLOTS
            if room:
                self.update_queue.append(self.update_register)
            else:
                self.update_register.dropped = edge
                self.counters["UPDATES_DROPPED_FULL"] += 1
        self.update_register = None
        key_register = None
        if self.event_register:
            key_register = self.context(edge, self.event_register)
        for seen, thread_id, line in [m for m in self.miss_pipe if m[0] == edge]:
            self.collect(self.threads[thread_id], line)
        self.miss_pipe = [m for m in self.miss_pipe if m[0] > edge]

        # Event port
        self.event_register = None
        taken_event = False
        if event is not None and self.ev_ready:
            self.event_register = event
            event.accepted = edge
            if event.kind != RESERVED or self.rules.count_reserved:
                self.counters["EVENTS"] += 1
            taken_event = True

        self.key_register = key_register
        self.address_stage = address_stage
        self.read_stage = read_stage
        self.hit_register = hit_register
        self.probes = probes
        return taken_event, taken_miss

    # ------------------------------------------------------------------
    # Tag compare in the cycle before the hit register
    # ------------------------------------------------------------------

    def compare(self, stage, cycle):
        bank, index, tag = stage["bank"], stage["index"], stage["tag"]
        key_edge = stage["key_edge"]
        result = dict(stage)
        result.pop("ways")

        pending = []
        for update in self.updates:
            if update.loaded > cycle:
                continue
            if update.written is not None and update.written <= key_edge:
                continue
            if update.dropped is not None and update.dropped <= cycle:
                continue
            if update.loaded == cycle and not self.rules.pending_includes_register:
                continue
            pending.append(update)
        matches = [u for u in pending
                   if u.bank == bank and u.index == index and u.entry[0] == tag]
        ways = stage["ways"]
        hit_ways = [w for w in range(WAYS) if ways[w][1] != 0 and ways[w][0] == tag]

        if matches:
            source = matches[-1]
            result.update(hit=1, way=source.way, entry=source.entry)
        elif hit_ways:
            result.update(hit=1, way=hit_ways[0], entry=ways[hit_ways[0]])
        else:
            result.update(hit=0, entry=None)
            allocations = []
            for number, other in enumerate(self.threads):
                if number == stage["thread"]:
                    continue
                own = other.result
                if other.collecting and own is not None and not own["hit"]:
                    if (own["bank"], own["index"], own["tag"]) == (bank, index, tag):
                        allocations.append(own["way"])
            if allocations:
                result["way"] = allocations[0]
            else:
                empty = [w for w in range(WAYS) if ways[w][1] == 0]
                if empty:
                    result["way"] = empty[0]
                else:
                    lowest = min(ways[w][1] for w in range(WAYS))
                    result["way"] = [w for w in range(WAYS) if ways[w][1] == lowest][0]

        if result["hit"]:
            self.counters["HITS"] += 1
        self.updates = [u for u in self.updates
                        if not (u.written is not None and u.written < cycle - 8)
                        and not (u.dropped is not None and u.dropped < cycle - 8)]
        return result

    # ------------------------------------------------------------------
    # Hit queue and line expansion
    # ------------------------------------------------------------------

    def burst(self, cycle):
        arriving = None
        hit = self.hit_register
        if hit and hit["hit"] and self.prefetch_enable and hit["entry"][1] >= self.threshold:
            _, _, dvalid, deltas = hit["entry"]
            entry_line = line_of(hit["entry_address"])
            lines = [prefetch_line(entry_line, deltas[i]) for i in range(DELTAS)
                     if (dvalid >> i) & 1]
            arriving = {"thread": hit["thread"], "lines": lines, "burst": hit["accept"]}

        count = len(self.hit_queue)
        if arriving is not None:
            if count >= HIT_SLOTS and not self.rules.hit_pop_credit:
                self.counters["HITS_DROPPED"] += 1
                arriving = None
        if self.hit_queue:
            head = self.hit_queue[0]
        elif arriving is not None:
            head = arriving
            self.hit_queue.append(arriving)
            arriving = None
        else:
            return []

        used = set()
        probes = []
        while head["lines"] and len(probes) < 4:
            line = head["lines"][0]
            if line & 3 in used:
                break
            used.add(line & 3)
            probes.append((line, head["thread"], head["burst"]))
            head["lines"].pop(0)
        self.counters["PREFETCH_CANDIDATES"] += len(probes)
        if not head["lines"]:
            self.hit_queue.pop(0)
        if arriving is not None:
            if len(self.hit_queue) < HIT_SLOTS:
                self.hit_queue.append(arriving)
            else:
                self.counters["HITS_DROPPED"] += 1
        return probes

    # ------------------------------------------------------------------
    # Filter probe
    # ------------------------------------------------------------------

    def screen(self, cycle):
        survivors = []
        for line, thread, burst in self.probes:
            stored = self.filter[line & 3][(line >> 2) & 0xFF]
            if stored == line >> 10 or line in self.insert_buffer:
                self.counters["PREFETCH_FILTERED"] += 1
            else:
                survivors.append((line, thread, burst))
        return survivors

    # ------------------------------------------------------------------
    # Arbiter, tracker and output buffer
    # ------------------------------------------------------------------

    def arbiter(self, edge, cycle, candidates, l2_ready, insert_count):
        held = set(self.tracker)
        if edge in self.completions:
            tag = self.completions.pop(edge)
            if tag in self.tracker:
                self.tracker.discard(tag)
            else:
                self.counters["BAD_COMPLETIONS"] += 1

        count = len(self.output)
        if self.output and l2_ready:
            request = self.output.pop(0)
            request.accept = edge
            self.handshakes.append(edge)
            self.completions[edge + self.delay] = request.tag
            if self.output:
                self.output[0].appear = edge

        queue_count = len(self.prefetch_queue)
        if self.rules.reuse_at_completion:
            held = self.tracker
        free = [t for t in range(TRACKER_SLOTS) if t not in held]
        loaded = None
        if count < OUTPUT_SLOTS and free:
            if self.miss_skid:
                thread, line = self.miss_skid.pop(0)
                loaded = Request(edge, line, thread, 0, free[0])
                self.counters["DEMAND_REQUESTS"] += 1
            elif self.prefetch_queue:
                line, thread, burst = self.prefetch_queue.pop(0)
                loaded = Request(edge, line, thread, 1, free[0], burst)
            elif candidates:
                line, thread, burst = candidates.pop(0)
                loaded = Request(edge, line, thread, 1, free[0], burst)
            if loaded is not None and loaded.prefetch:
                self.counters["PREFETCH_REQUESTS"] += 1

        room = PREFETCH_SLOTS - queue_count
        if self.rules.prefetch_pop_credit:
            room = PREFETCH_SLOTS - len(self.prefetch_queue)
        for candidate in candidates:
            if room > 0:
                self.prefetch_queue.append(candidate)
                room -= 1
            else:
                self.counters["PREFETCH_DROPPED"] += 1

        if loaded is not None:
            self.tracker.add(loaded.tag)
            if not self.output:
                loaded.appear = edge
            self.output.append(loaded)
            self.requests.append(loaded)
            if loaded.prefetch and loaded.burst not in self.latency:
                self.latency[loaded.burst] = loaded
            room = insert_count < INSERT_SLOTS
            if self.rules.insert_pop_credit:
                room = len(self.insert_buffer) < INSERT_SLOTS
            if not self.sweeping(cycle) and room:
                self.insert_buffer.append(loaded.line)

    # ------------------------------------------------------------------
    # Stack, context end and start
    # ------------------------------------------------------------------

    def context(self, edge, event):
        thread = self.threads[event.thread]
        kind = event.kind
        if kind == RESERVED:
            return None

        lookup_key = None
        if kind == CALL:
            if thread.count == STACK_DEPTH:
                self.counters["STACK_OVERFLOWS"] += 1
            caller = thread.entry if thread.known else 0
            thread.entries[thread.pointer] = (event.pc & MASK48, caller)
            thread.pointer = (thread.pointer + 1) % STACK_DEPTH
            thread.count = min(thread.count + 1, STACK_DEPTH)
            thread.entry = event.target & MASK48
            thread.known = True
            lookup_key = (thread.entry, event.pc & MASK48, 0)
        elif kind == RETURN:
            if thread.count > 0:
                thread.pointer = (thread.pointer - 1) % STACK_DEPTH
                thread.count -= 1
                site, caller = thread.entries[thread.pointer]
                thread.entry = caller
                thread.known = True
                lookup_key = (caller, site, 1)
            else:
                thread.known = False
                self.counters["STACK_UNDERFLOWS"] += 1
        else:
            slot = thread.checkpoints[event.slot]
            if slot is None or not slot["known"]:
                if slot is not None or not self.rules.unsaved_keeps_pointer:
                    thread.pointer = slot["pointer"] if slot else 0
                thread.count = 0
                thread.known = False
            else:
                thread.pointer = slot["pointer"]
                thread.count = slot["count"]
                thread.entry = slot["entry"]
                thread.known = True
                if thread.count > 0:
                    thread.entries[(thread.pointer - 1) % STACK_DEPTH] = slot["top"]

        if kind != FLUSH and event.save:
            thread.checkpoints[event.slot] = {
                "pointer": thread.pointer,
                "count": thread.count,
                "top": thread.entries[(thread.pointer - 1) % STACK_DEPTH],
                "entry": thread.entry,
                "known": thread.known,
            }

        # End of the open context
        if kind == FLUSH:
            pass
        elif thread.result is None:
            if thread.collecting:
                self.counters["UPDATES_DROPPED_STALE"] += 1
        elif thread.deltas and self.learn_enable:
            result = thread.result
            confidence = min(result["entry"][1] + 1, 3) if result["hit"] else 1
            dvalid = (1 << len(thread.deltas)) - 1
            deltas = tuple(thread.deltas + [0] * (DELTAS - len(thread.deltas)))
            update = Update(result["bank"], result["index"], result["way"],
                            (result["tag"], confidence, dvalid, deltas), edge)
            self.update_register = update
            self.updates.append(update)

        # Start of the new context
        thread.ctxnum = (thread.ctxnum + 1) % 4
        thread.start = event.accepted
        thread.collecting = lookup_key is not None
        thread.result = None
        thread.deltas = []
        thread.lookup = lookup_key is not None and not self.sweeping(event.accepted)
        if not thread.lookup:
            return None

        self.counters["LOOKUPS"] += 1
        entry, site, is_return = lookup_key
        bank, index, tag = cgp_key(entry, site, is_return)
        return {"thread": event.thread, "ctxnum": thread.ctxnum, "bank": bank,
                "index": index, "tag": tag, "entry_address": entry,
                "accept": event.accepted, "key_edge": edge}

    def collect(self, thread, line):
        if not thread.collecting or len(thread.deltas) >= DELTAS:
            return
        delta = line_delta(line, line_of(thread.entry))
        if delta is None or delta in thread.deltas:
            return
        thread.deltas.append(delta)

    # ------------------------------------------------------------------
    # Figures
    # ------------------------------------------------------------------

    def window_rate(self, first, end):
        count = sum(1 for edge in self.handshakes if first <= edge < end)
        return count, end - first

    def burst_latency(self, accept_edge):
        request = self.latency.get(accept_edge)
        if request is None:
            return None
        return request.appear - accept_edge


def simulate(stimulus, rules=None):
    return Model(stimulus, rules).run()
