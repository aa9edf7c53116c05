# Generates the testbench cases in tests/cases/ from the reference model; run `make cases` (or this script) after changing either.
import os
import random
import sys

import tac_model as model
from tac_model import SLICES, BEATS, clk_cycle_at, clk_edge, ring_edge, RING_PERIOD, CLK_PERIOD, RING_FIRST_EDGE

NODE = 0x3C

REGISTER_ID = 0x00
REGISTER_CREDIT = 0x01
REGISTER_THRESHOLD = 0x02
REGISTER_LIMB_Q = 0x03
REGISTER_LIMB_MU = 0x04
REGISTER_LIMB_COMMIT = 0x05
REGISTER_OVERRUNS = 0x06
REGISTER_MISMATCHES = 0x07
REGISTER_LOST = 0x08
REGISTER_REQUESTS = 0x09
PROBES = {REGISTER_CREDIT: "credit", REGISTER_OVERRUNS: "overruns", REGISTER_MISMATCHES: "mismatches",
          REGISTER_LOST: "lost", REGISTER_REQUESTS: "requests"}

# RING RECORD FLAGS
LONE_HEADER = 1
MUST_RETRY = 2
MAY_RETRY = 4
DONE_UNCHECKED = 16
ALTERNATIVE = 32

# RESET RECORD KINDS BEYOND RST_N (1) AND RING_RST_N (2)
TEST_MODE = 4

# CROSSBAR EVENTS
SET_K = 0
GAP_START = 1
GAP_END = 2
SET_CAPACITY = 3

MODULI = [268369921, 268361729, 201326593, 134250497, 268435399, 134217757, 251658241, 150994945]
CROSSING_SPACING = 60
MINIMUM_RESET = 8
CROSSING_REGISTERS = (REGISTER_CREDIT, REGISTER_THRESHOLD, REGISTER_LIMB_COMMIT)
LANDING_RING_CYCLES = 8


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, low, width)
    return value << low


def header(op, register, node=NODE, done=0, retry=0, reserved=0):
    return (op << 30) | (done << 29) | (retry << 28) | (node << 20) | (reserved << 8) | register


class Case:
    def __init__(self, name, title, seed):
        self.name = name
        self.title = title
        self.random = random.Random(seed)
        self.segments = []
        self.pass_through = []
        self.ring = []
        self.crossbar = []
        self.ks = [(0, 1)]
        self.resets = []
        self.end = 0
        self.figure = (0, 0)
        self.threshold = 0xFF
        self.limbs = {}
        self.handshakes = model.Handshakes()
        self.seeds = [self.random.getrandbits(24) for _ in range(3)]

    # OPERAND STREAM

    def product(self, start, tag, limb=0, level=3, scale=0x40, seed=1, first=True, last=True, stride=1,
                mode=0, noise=False, begin=0, count=128, q=None):
        if q is None:
            q = self.limbs.get(limb, (MODULI[0], 0))[0]
        segment = model.Segment(start, begin, count, stride, int(first), int(last), limb, level, scale, tag,
                                seed, mode, q, noise)
        self.segments.append(segment)
        return segment.end

    def group(self, start, products, tag, limb=0, level=3, scale=0x40, seed=None, idle=0, stride=1, mode=0,
              noise=False, changes=None):
        """Lays one group of products from cycle start; returns the cycle of its last beat."""
        cycle = start
        for p in range(products):
            fields = dict(limb=limb, level=level, scale=scale)
            if changes and p in changes:
                fields.update(changes[p])
            product_seed = self.random.choice(self.seeds) + p if seed is None else seed + p
            last_beat = self.product(cycle, tag, seed=product_seed, first=(p == 0), last=(p == products - 1),
                                     stride=stride, mode=mode, noise=noise, q=self.limbs.get(limb, (MODULI[0], 0))[0],
                                     **fields)
            cycle = last_beat + 1 + idle
        return last_beat

    def pass_beats(self, start, count, stride=1, seed=None):
        if seed is None:
            seed = self.random.getrandbits(32)
        self.pass_through.append((start, count, stride, seed))

    # RING

    def ring_word(self, at, word, data, expect_header, expect_data, mask=0xFFFFFFFF, flags=0, alternative=0,
                  probe=None, effect=None):
        self.ring.append(dict(at=at, header=word, data=data, expect_header=expect_header, expect_data=expect_data,
                              mask=mask, flags=flags, alternative=alternative, probe=probe, effect=effect))

    def write(self, at, register, value, flags=0, effect=True):
        word = header(2, register)
        retry = 1 if flags & MUST_RETRY else 0
        self.ring_word(at, word, value, word | (1 << 29) | (retry << 28), value, flags=flags,
                       effect=(register, value) if effect and not retry else None)
        if effect and not retry and register == REGISTER_THRESHOLD:
            self.threshold = value & 0xFF

    def read(self, at, register, value=None, mask=0xFFFFFFFF, flags=0, alternative=0):
        word = header(1, register)
        probe = PROBES.get(register) if value is None else None
        self.ring_word(at, word, 0x5A5A0000 | register, word | (1 << 29), value if value is not None else 0,
                       mask=mask, flags=flags, alternative=alternative, probe=probe)

    def limb(self, at, number, q, mu=None):
        if mu is None:
            mu = model.mu_for(q)
        self.write(at, REGISTER_LIMB_Q, q)
        self.write(at, REGISTER_LIMB_MU, mu & 0xFFFFFFFF)
        self.write(at, REGISTER_LIMB_COMMIT, number | ((mu >> 32) << 8))
        self.ring[-1]["commit_q"] = q
        self.ring[-1]["commit_mu"] = mu
        self.limbs[number] = (q, mu)

    def configure(self, at, credits, threshold=0x80, limbs=4, k=2):
        """Reads ID, sets credits, threshold and limb table; returns the first cycle after it has settled."""
        self.read(at, REGISTER_ID, 0x7AC00001 | (SLICES << 8))
        at += 10
        self.write(at, REGISTER_CREDIT, credits)
        at += CROSSING_SPACING
        self.write(at, REGISTER_THRESHOLD, threshold)
        at += CROSSING_SPACING
        for number in range(limbs):
            self.limb(at, number, MODULI[number])
            at += CROSSING_SPACING
        self.crossbar_event(0, SET_K, k)
        return at + 60

    # CROSSBAR AND KEY-SWITCH ENGINE

    def crossbar_event(self, cycle, kind, value=0):
        self.crossbar.append((cycle, kind, value))

    def gap(self, first, last):
        self.crossbar_event(first, GAP_START)
        self.crossbar_event(last, GAP_END)

    def ready(self, cycle, level):
        self.ks.append((cycle, level))

    # RESETS (TIMES IN TENTHS OF A PICOSECOND)

    def reset(self, kind, fall, length):
        self.resets.append((kind, fall, length))
        self.handshakes.add_reset(kind, fall, length)

    # Both resets from time zero at exactly their minimum lengths, so that every run from a random start state
    # also tests the shortest power-on.
    def power_on(self):
        self.reset(1, 0, MINIMUM_RESET * CLK_PERIOD)
        self.reset(2, 0, MINIMUM_RESET * RING_PERIOD)

    def clk_reset(self, cycle, cycles=8, offset=13):
        fall = cycle * CLK_PERIOD + offset
        self.reset(1, fall, cycles * CLK_PERIOD)
        return cycle + cycles

    def test_mode_reset(self, cycle, cycles=8, margin=10):
        """rst_n low for cycles from cycle, with test_mode high from margin cycles before to margin cycles after."""
        # Both ports change a quarter period after the rising edge, so the testbench sees them at the falling edge.
        early = CLK_PERIOD // 4
        self.reset(TEST_MODE, (cycle - margin) * CLK_PERIOD - early, (cycles + 2 * margin) * CLK_PERIOD)
        self.reset(1, cycle * CLK_PERIOD - early, cycles * CLK_PERIOD)
        return cycle + cycles

    def ring_reset(self, cycle, ring_cycles=8):
        fall = cycle * CLK_PERIOD + 15
        self.reset(2, fall, ring_cycles * RING_PERIOD)
        return clk_cycle_at(fall + ring_cycles * RING_PERIOD)

    # BUILD

    def schedule_ring(self):
        """Times each ring packet as the testbench's ring master sends it."""
        free = 1
        for record in self.ring:
            m = free
            while clk_cycle_at(ring_edge(m) - RING_PERIOD // 2) < record["at"]:
                m += 1
            record["ring_cycle"] = m
            record["data_cycle"] = clk_cycle_at(ring_edge(m + 1))
            free = m + 2 + (1 if record["flags"] & MAY_RETRY else 0)

    def reset_edges(self):
        lows = [(fall, fall + length) for kind, fall, length in self.resets if kind & 2]
        last = max((record["ring_cycle"] for record in self.ring), default=0) + 3
        return model.ring_reset_edges(lows, last)

    def stopped(self, record, edges=None):
        """Whether a ring reset stops the packet before its data word leaves ring_out."""
        if edges is None:
            edges = self.reset_edges()
        return any(record["ring_cycle"] + n in edges for n in range(3))

    def build(self, end):
        self.end = end
        self.schedule_ring()
        edges = self.reset_edges()
        for record in self.ring:
            if record["effect"] is not None and self.stopped(record, edges):
                record["effect"] = None
        sim = model.Model(end)
        sim.segments = self.segments
        sim.ks_ready = sorted(self.ks)
        test_windows = [(fall, fall + length) for kind, fall, length in self.resets if kind == TEST_MODE]
        for kind, fall, length in self.resets:
            if kind & 1:
                sim.add_clk_reset(fall, length, direct=any(first < fall < last for first, last in test_windows))
            if kind & 2:
                sim.add_ring_reset(fall, length)
        sim.credit_k = [(cycle, value) for cycle, kind, value in self.crossbar if kind == SET_K]
        starts = [cycle for cycle, kind, value in sorted(self.crossbar) if kind == GAP_START]
        ends = [cycle for cycle, kind, value in sorted(self.crossbar) if kind == GAP_END]
        sim.gaps = list(zip(starts, ends))
        for record in self.ring:
            if record["effect"] is None:
                continue
            register, value = record["effect"]
            earliest = record["data_cycle"]
            taken = record.get("taken_by", record["ring_cycle"])
            latest = clk_cycle_at(ring_edge(taken + 1 + LANDING_RING_CYCLES)) + 1
            if register == REGISTER_CREDIT:
                sim.credit_writes.append((earliest, latest, value & 0xFF))
            elif register == REGISTER_THRESHOLD:
                sim.threshold_writes.append((earliest, latest, value & 0xFF))
            elif register == REGISTER_LIMB_COMMIT:
                sim.commits.append((earliest, latest, value & 0x1F, record["commit_q"], record["commit_mu"]))
        capacity = 0
        events = [(record["data_cycle"], record["effect"][1] & 0xFF) for record in self.ring
                  if record["effect"] is not None and record["effect"][0] == REGISTER_CREDIT]
        events += [(first, None) for first, last, _ in sim.overlaps()]
        for cycle, amount in sorted(events, key=lambda event: event[0]):
            if amount is None and not capacity:
                continue
            capacity = 0 if amount is None else min(255, capacity + amount)
            self.crossbar_event(cycle, SET_CAPACITY, capacity)
        sim.run()
        self.sim = sim
        for record in self.ring:
            if record["probe"]:
                record["expect_data"] = sim.settled(record["probe"], record["data_cycle"])
        return sim

    # FILE

    def write_file(self, directory):
        sim = self.sim
        words = [0, 0]
        sections = []

        def section(records):
            sections.append(len(words))
            words.append(len(records))
            words.extend(records)

        ops = []
        for s in sorted(self.segments, key=lambda segment: segment.start):
            ops.append(field(s.start, 0, 32) | field(s.first, 32, 7) | field(s.count, 40, 8)
                       | field(s.stride, 48, 8) | field(s.mark0, 56, 1) | field(s.mark127, 57, 1)
                       | field(int(s.noise), 58, 1) | field(s.limb, 59, 5) | field(s.level, 64, 5)
                       | field(s.scale, 69, 8) | field(s.tag, 77, 6) | field(s.mode, 88, 8)
                       | field(s.seed, 96, 32) | field(s.q, 128, 28))
        section(ops)

        ring = []
        for r in self.ring:
            ring.append(field(r["at"], 0, 32) | field(r["header"], 32, 32) | field(r["data"], 64, 32)
                        | field(r["expect_header"], 96, 32) | field(r["expect_data"], 128, 32)
                        | field(r["mask"], 160, 32) | field(r["alternative"], 192, 32) | field(r["flags"], 224, 8))
        section(ring)

        section([field(cycle, 0, 32) | field(kind, 32, 8) | field(value, 48, 16)
                 for cycle, kind, value in sorted(self.crossbar)])
        section([field(cycle, 0, 32) | field(level, 32, 1) for cycle, level in sorted(self.ks)])
        section([field(fall, 0, 64) | field(length, 64, 32) | field(kind, 96, 8)
                 for kind, fall, length in sorted(self.resets, key=lambda reset: reset[1])])
        section([field(start, 0, 32) | field(count, 32, 16) | field(stride, 48, 8) | field(seed, 96, 32)
                 for start, count, stride, seed in sorted(self.pass_through)])

        # results: runs of beats on consecutive cycles
        blocks = {}
        block_list = []

        cache = {}

        def block_of(group, constants):
            key = (group.number, constants)
            if key not in cache:
                cache[key] = tuple(sim.residues(group, constants))
            residues = cache[key]
            if residues not in blocks:
                blocks[residues] = len(block_list)
                block_list.append(residues)
            return blocks[residues]

        runs = []
        beats = sorted(sim.results.items())
        delivered = set()
        i = 0
        while i < len(beats):
            cycle, (group, number) = beats[i]
            j = i
            while (j + 1 < len(beats) and beats[j + 1][1][0] is group and beats[j + 1][0] == beats[j][0] + 1
                   and beats[j + 1][1][1] == beats[j][1][1] + 1):
                j += 1
            runs.append((cycle, group, number, j - i + 1))
            delivered.add(group.number)
            i = j + 1
        run_records = []
        block_base = len(words) + 1 + len(runs) + 1 + len(sim.requests)
        for cycle, group, number, count in runs:
            if group.rescale is None:
                raise ValueError("group %d starts while the rescale threshold changes" % group.number)
            primary = block_of(group, group.constants)
            alternative = block_of(group, group.alternative) if group.alternative is not None else primary
            first = number == 0
            latency = first and group.reads[0] == group.close + model.DRAIN_START
            last = number + count == BEATS
            run_records.append(field(cycle, 0, 32) | field(number, 32, 9) | field(count, 41, 9)
                               | field(group.tag, 50, 6) | field(group.rescale, 56, 1) | field(int(latency), 57, 1)
                               | field(int(group.alternative is not None), 58, 1) | field(int(last), 59, 1)
                               | field(int(first), 60, 1)
                               | field(block_base + primary * BEATS, 64, 32)
                               | field(block_base + alternative * BEATS, 96, 32)
                               | field(group.close, 128, 32) | field(group.number, 160, 16))
        section(run_records)

        section([field(model.request_word(request["group"]), 0, 64) | field(request["show"], 64, 32)
                 | field(int(request.get("take") is None), 96, 1) for request in sim.requests])
        assert len(words) == block_base
        for block in block_list:
            for residues in block:
                word = 0
                for s, value in enumerate(residues):
                    word |= value << (28 * s)
                words.append(word)

        title = self.title.encode().ljust(128)[:128]
        title_base = len(words)
        for w in range(4):
            words.append(int.from_bytes(title[32 * w:32 * w + 32], "big"))

        words[0] = sum(base << (32 * n) for n, base in enumerate(sections))
        words[1] = (field(self.end, 0, 32) | field(self.figure[0], 32, 32) | field(self.figure[1], 64, 32)
                    | field(title_base, 128, 32) | field(0x7AC0, 224, 32))
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            for word in words:
                handle.write("%064x\n" % word)
        return path, len(words)

    def summary(self):
        sim = self.sim
        groups = sim.groups
        return ("%s: %d cycles, %d groups, %d delivered, %d dropped, %d lost, %d requests, %d ring packets"
                % (self.name, self.end, len(groups),
                   len({group.number for group, _ in sim.results.values()}),
                   sum(group.dropped for group in groups), sum(group.lost for group in groups),
                   len(sim.requests), len(self.ring)))


# CASES

def workload():
    case = Case("workload", "sustained workload: back-to-back groups of three and four products at full rate", 11)
    case.power_on()
    start = case.configure(100, credits=32, threshold=0x80, limbs=4, k=2)
    cycle = start
    closes = []
    starts = []
    for number in range(14):
        products = 4 if number % 5 == 4 else 3
        starts.append(cycle)
        close = case.group(cycle, products, tag=(5 * number + 1) % 64, limb=number % 2, level=number % 32,
                           scale=0x70 + 8 * (number % 4), seed=case.seeds[number % 2])
        closes.append(close)
        cycle = close + 1
    case.figure = (starts[2], closes[-1])
    for pulse in range(6):
        low = start + 500 + 900 * pulse
        case.ready(low, 0)
        case.ready(low + 40 + 10 * pulse, 1)
    position = start - 40
    while position < closes[-1]:
        count = case.random.randint(1, 40)
        case.pass_beats(position, count, stride=case.random.choice((1, 1, 2, 3)))
        position += count * 3 + case.random.randint(2, 60)
    end = closes[-1] + 9 + BEATS + 13 + 400
    case.read(end - 150, REGISTER_CREDIT)
    case.read(end - 100, REGISTER_REQUESTS)
    case.read(end - 90, REGISTER_OVERRUNS)
    case.build(end)
    return case


def follow(case, start, plan, tags, extra=20):
    """Lays groups one after the other, each closing once the drain before it has ended; returns the next free cycle."""
    cycle = start
    drain_free = 0
    for products, fields in plan:
        start_at = max(cycle, drain_free - model.DRAIN_START - 128 * products + 1 + extra)
        close = case.group(start_at, products, next(tags), **fields)
        drain_free = max(drain_free, close + model.DRAIN_START) + BEATS
        cycle = close + 1 + extra
    return max(cycle, drain_free)


def tag_source(first=1):
    tag = first
    while True:
        yield tag % 64
        tag += 1


def groups():
    case = Case("groups", "groups of 1 to 130 products, flags, marks, operand extremes and field layouts", 21)
    case.power_on()
    at = case.configure(100, credits=24, threshold=0x80, limbs=4, k=3)
    case.limb(at, 5, MODULI[4], model.mu_for(MODULI[4]) - 5)
    case.limb(at + 60, 31, MODULI[5])

    # moduli with dense low bits, and a constant below 2^36
    case.limb(at + 120, 8, 0xB5C3B97)
    case.limb(at + 180, 9, 0xE6D2A5F)
    case.limb(at + 240, 10, 0x9A3C6ED, 0xC3A5F0E1B)
    start = at + 400
    tags = iter([0, 63, 21, 42, 7, 56, 13, 50, 33, 1, 62, 31, 32, 17, 46, 3, 44, 58])
    plan = [
        (1, dict(limb=0, level=0, scale=0x00)),
        (2, dict(limb=1, level=31, scale=0x7F)),
        (3, dict(limb=2, level=17, scale=0x80)),
        (1, dict(limb=31, level=5, scale=0xFF, mode=1)),
        (2, dict(limb=3, level=9, scale=0x81, mode=2, noise=True)),
        (1, dict(limb=5, level=2, scale=0x10, mode=2)),
        (1, dict(limb=7, level=2, scale=0x10)),
        (3, dict(limb=0, level=4, scale=0x20, changes={1: dict(level=5)})),
        (3, dict(limb=1, level=4, scale=0x20, changes={2: dict(scale=0x21)})),
        (2, dict(limb=2, level=4, scale=0x20, changes={1: dict(limb=3)})),
        (1, dict(limb=3, level=4, scale=0x20, mode=3)),
        (2, dict(limb=8, level=4, scale=0x20)),
        (3, dict(limb=9, level=4, scale=0x20)),
        (3, dict(limb=10, level=4, scale=0x20)),
    ]
    cycle = follow(case, start, plan, tags)

    # mismatch inside the first product
    case.product(cycle, 7, limb=0, level=6, scale=0x30, begin=0, count=64, last=False, seed=5)
    case.product(cycle + 64, 7, limb=0, level=8, scale=0x30, begin=64, count=64, first=False, seed=5)
    cycle += 128 + 300

    # beats outside any group, marks that must be ignored, a start mark inside a group
    case.product(cycle, 9, first=False, last=True, seed=9, begin=5, count=123)
    cycle += 150
    case.product(cycle, 10, seed=10, first=True, last=False)
    case.product(cycle + 128, 10, seed=11, first=True, last=False, stride=2)
    case.product(cycle + 128 + 256, 10, seed=12, first=False, last=True)
    cycle += 128 + 256 + 128 + 20

    # one product followed by idle cycles, with single pass-through beats
    case.product(cycle, 11, seed=13)
    for n in range(6):
        case.pass_beats(cycle + 128 + 37 * n, 1)
    cycle += 128 + 400

    # a threshold written during a group leaves that group's flag as its first beat decided it
    case.write(cycle + 20, REGISTER_THRESHOLD, 0x18)
    close = case.group(cycle, 2, 12, limb=0, scale=0x20)
    cycle = close + 1 + BEATS
    close = case.group(cycle, 1, 14, limb=0, scale=0x20)
    cycle = close + 1 + BEATS + 20

    # 128 products of the largest operands, then 130 products
    close = case.group(cycle, 128, 44, limb=1, level=12, scale=0x90, mode=1)
    cycle = close + 1 + 20
    close = case.group(cycle, 130, 45, limb=2, level=13, scale=0x91)
    for n in range(8):
        case.pass_beats(cycle + 1000 * n + 11, 3, stride=5)
    end = close + 9 + BEATS + 13 + 500
    case.read(end - 250, REGISTER_MISMATCHES)
    case.read(end - 240, REGISTER_REQUESTS)
    case.read(end - 230, REGISTER_OVERRUNS)
    case.read(end - 220, REGISTER_LOST)
    case.build(end)
    sim = case.sim
    assert not any(group.dropped or group.lost for group in sim.groups)
    assert [group.rescale for group in sim.groups if group.tag in (12, 14)] == [0, 1]
    return case


def queue_case():
    case = Case("queue", "request queue full with ks_ready low, drains wait, dropped and lost groups", 31)
    case.power_on()
    start = case.configure(100, credits=30, threshold=0x40, limbs=2, k=4)
    case.ready(start, 0)
    tags = tag_source(3)
    cycle = follow(case, start, [(1, dict(limb=n % 2, seed=100)) for n in range(18)], tags, extra=5)
    release = cycle + 600
    for n in range(8):
        case.ready(release + 40 * n, 1)
        case.ready(release + 40 * n + 1 + n, 0)
    case.ready(release + 400, 1)
    cycle = release + 400 + 16 * 10 + 3 * BEATS + 200

    # a credit gap stalls a drain while four more groups arrive: two are dropped, the last is lost
    gap_start = cycle + 128 + 9 + 100
    case.gap(gap_start, gap_start + 700)
    for n in range(5):
        case.product(cycle, next(tags), limb=0, seed=200)
        cycle += 128 + 2
    cycle = gap_start + 700 + 2 * BEATS + 400
    case.read(cycle - 120, REGISTER_LOST)
    case.read(cycle - 110, REGISTER_REQUESTS)
    case.ready(cycle - 100, 1)
    end = cycle
    case.build(end)
    sim = case.sim
    lost_dropped = sum(1 for group in sim.groups if group.lost and group.dropped)
    overruns = sim.counter_history[end - 60]["overruns"]
    case.read(end - 60, REGISTER_OVERRUNS, overruns, flags=ALTERNATIVE, alternative=overruns - lost_dropped)
    case.build(end)
    sim = case.sim
    assert sum(group.lost for group in sim.groups) == 1, [g.lost for g in sim.groups]
    assert sum(group.dropped and not group.lost for group in sim.groups) == 2
    waited = [group for group in sim.groups if group.reads and group.reads[0] > group.close + model.DRAIN_START]
    assert waited
    return case


def lags(sim, numbers):
    return [sim.groups[n].reads[-1] - (sim.groups[n].close + model.DRAIN_START + BEATS - 1) for n in numbers]


def back_to_back(case, start, sequence, tags, seed):
    """Lays (products, idle after) groups at full rate; returns their close cycles."""
    closes = []
    cycle = start
    for products, idle in sequence:
        close = case.group(cycle, products, next(tags), limb=0, seed=seed)
        closes.append(close)
        cycle = close + 1 + idle
    return closes


def overrun_part(case, start, gaps, sequence, tags):
    closes = back_to_back(case, start, sequence, tags, seed=300)
    for group, offset, length in gaps:
        first = closes[group] + model.DRAIN_START + offset
        case.gap(first, first + length)
    return closes


SHORT_AFTER_LAG = [(3, 0), (3, 0), (1, None), (3, 0), (3, 0), (3, 0)]
WRITE_EDGE = [(3, 0), (3, 0), (3, 0), (1, 600)]


def overrun_sequence(short_idle):
    if short_idle is None:
        return [(3, 0)] * 5
    if short_idle == "write":
        return WRITE_EDGE
    return [(products, short_idle if idle is None else idle) for products, idle in SHORT_AFTER_LAG]


def overrun_trial(gap, short_idle=None):
    case = Case("trial", "", 41)
    case.power_on()
    start = case.configure(100, credits=24, limbs=1, k=2)
    closes = overrun_part(case, start, [(0, 100, 60), (1, 200, gap)], overrun_sequence(short_idle), tag_source())
    case.build(closes[-1] + 1200)
    return case.sim


LATE_FOLLOWERS = [(1, 0), (3, 0), (3, 0), (3, 0), (3, 0)]
LATE_PARTS = [(127, 7), (127, 9), (126, 9), (124, 7), (121, 9), (118, 9)]


def late_trial(offset, length):
    """Reads of the drain of the second of three one-product groups, counted from its close, under a credit gap."""
    case = Case("trial", "", 41)
    case.power_on()
    start = case.configure(100, credits=24, limbs=1, k=2)
    closes = overrun_part(case, start, [(1, offset, length)], [(1, 0)] * 3, tag_source())
    case.build(closes[-1] + 1200)
    return [read - closes[1] for read in case.sim.groups[1].reads]


def first_stall(reads):
    return next(n for n in range(1, BEATS) if reads[n] > reads[n - 1] + 1)


def late_overrun_part(case, start, index, length, tags):
    """Lays a one-product group whose writes first meet a stalled drain at index; returns its close and the last one."""
    offset = 400 + 256 + index - first_stall(late_trial(400, length))
    reads = late_trial(offset, length)
    assert first_stall(reads) == 256 + index, (index, first_stall(reads))
    closes = overrun_part(case, start, [(1, offset, length)], [(1, 0)] * 3, tags)

    # The fourth group writes index - 1 one edge after the drain reads it, and the stall of a credit gap taken in
    # component 2 lets the drain's read of index reach the SRAMs at or after the write's edge.
    close = closes[1] + reads[255 + index] + 121 - index
    assert close - 127 > closes[2] + 1
    case.group(close - 127, 1, next(tags), seed=310)
    followers = back_to_back(case, close + 1, LATE_FOLLOWERS, tags, seed=320)
    return close, followers[-1]


def overrun():
    inside = next(gap for gap in range(60, 200) if max(lags(overrun_trial(gap), [1, 2])) >= 126)
    assert max(lags(overrun_trial(inside), [1, 2])) == 126, lags(overrun_trial(inside), [1, 2])
    assert not any(group.dropped for group in overrun_trial(inside).groups)
    assert any(group.dropped for group in overrun_trial(inside + 1).groups)
    assert not any(group.dropped for group in overrun_trial(inside, 256).groups)
    assert any(group.dropped for group in overrun_trial(inside, 255).groups)

    # a one-product group has writes only, so its margin is one cycle more
    write_inside = next(gap for gap in range(60, 200) if lags(overrun_trial(gap, "write"), [1])[0] >= 127)
    assert lags(overrun_trial(write_inside, "write"), [1])[0] == 127
    assert not any(group.dropped for group in overrun_trial(write_inside, "write").groups)
    assert [group.dropped for group in overrun_trial(write_inside + 1, "write").groups] == [0, 0, 0, 1]

    case = Case("overrun", "drain lag of 126 and 127 cycles, short groups with the least idle, overruns at the last writes",
                41)
    case.power_on()
    start = case.configure(100, credits=24, limbs=1, k=2)
    tags = tag_source(8)
    parts = [(inside, None), (inside + 1, None), (inside, 256), (inside, 255), (write_inside, "write"),
             (write_inside + 1, "write")]
    for gap, short_idle in parts:
        sequence = overrun_sequence(short_idle)
        closes = overrun_part(case, start, [(0, 100, 60), (1, 200, gap)], sequence, tags)
        start = closes[-1] + 2 * BEATS + 400
        for n in range(4):
            case.pass_beats(closes[1] + 50 * n, 1 + n)

    # overruns at the last writes of a group, each on bank 1 and then on bank 0
    late = []
    for index, length in LATE_PARTS:
        for bank in (1, 0):
            close, last = late_overrun_part(case, start, index, length, tags)
            late.append((close, index, bank))
            start = last + 2 * BEATS + 400
    end = start + 300
    case.read(end - 150, REGISTER_OVERRUNS)
    case.read(end - 140, REGISTER_CREDIT)
    case.build(end)
    groups = case.sim.groups
    drops = [group.dropped for group in groups]
    assert sum(drops) >= 3 and not any(drops[:5]) and not any(drops[10:16]), drops
    assert drops[22:30] == [0, 0, 0, 0, 0, 0, 0, 1], drops
    for close, index, bank in late:
        number = next(group.number for group in groups if group.close == close)
        part = groups[number - 3:number + 1 + len(LATE_FOLLOWERS)]
        assert groups[number].bank == bank and groups[number].dropped_by == ("write", index), vars(groups[number])
        assert [group.dropped for group in part] == [0, 0, 1, 1, 0, 0, 0, 0, 0], drops
        assert groups[number - 1].dropped_by == ("write", 0) and not any(group.lost for group in part)
    return case


def credits():
    case = Case("credits", "least credit count 16+k and one fewer, credit gaps of several lengths, saturation", 51)
    case.power_on()
    at = case.configure(100, credits=17, limbs=1, k=2)
    tags = tag_source(20)
    seed = 400
    cycle = at

    def settle(cycle, extra=2 * BEATS + 300):
        return cycle + extra

    # 15+k credits: a gap in every 16+k cycles
    closes = back_to_back(case, cycle, [(3, 0)], tags, seed)
    cycle = settle(closes[-1])
    case.write(cycle, REGISTER_CREDIT, 1)
    cycle += 100

    # 16+k credits: full rate
    closes = back_to_back(case, cycle, [(3, 0)] * 3, tags, seed)
    cycle = settle(closes[-1])
    case.crossbar_event(cycle, SET_K, 3)
    cycle += 50
    closes = back_to_back(case, cycle, [(3, 0)], tags, seed)
    cycle = settle(closes[-1])
    case.write(cycle, REGISTER_CREDIT, 1)
    cycle += 100
    closes = back_to_back(case, cycle, [(3, 0)] * 3, tags, seed)
    cycle = settle(closes[-1])

    # gaps of several lengths, k = 1
    case.crossbar_event(cycle, SET_K, 1)
    cycle += 50
    closes = back_to_back(case, cycle, [(3, 0)] * 4, tags, seed)
    offset = 20
    for length in (1, 2, 3, 5, 8, 13, 21):
        first = closes[0] + model.DRAIN_START + offset
        case.gap(first, first + length)
        offset += length + 60
    first = closes[2] + model.DRAIN_START + 30
    case.gap(first, first + 40)
    cycle = settle(closes[-1])
    closes = back_to_back(case, cycle, [(1, 0)], tags, seed)
    first = closes[0] + model.DRAIN_START + 10
    case.gap(first, first + 100)
    cycle = settle(closes[-1])

    # a long crossbar loop, k = 20
    case.write(cycle, REGISTER_CREDIT, 17)
    case.crossbar_event(cycle, SET_K, 20)
    cycle += 100
    closes = back_to_back(case, cycle, [(3, 0)] * 3, tags, seed)
    first = closes[1] + model.DRAIN_START + 90
    case.gap(first, first + 7)
    cycle = settle(closes[-1])
    case.read(cycle - 100, REGISTER_CREDIT)

    # saturation at 255
    case.write(cycle, REGISTER_CREDIT, 200)
    case.write(cycle + 60, REGISTER_CREDIT, 100)
    case.read(cycle + 250, REGISTER_CREDIT, 255)
    case.crossbar_event(cycle + 300, SET_K, 1)
    cycle += 320
    closes = back_to_back(case, cycle, [(3, 0)], tags, seed)
    cycle = settle(closes[-1])
    case.read(cycle - 100, REGISTER_CREDIT, 255)
    case.build(cycle)
    sim = case.sim
    assert not any(group.dropped or group.lost for group in sim.groups)
    assert lags(sim, [1, 2, 3]) == [0, 0, 0] and lags(sim, [0])[0] > 0, (lags(sim, range(len(sim.groups))))
    return case


def limbs():
    case = Case("limbs", "limb commits in each cycle around a drain start and during a drain of that limb", 61)
    case.power_on()
    at = case.configure(100, credits=24, limbs=2, k=2)
    tags = tag_source(30)
    constants = [(MODULI[1], model.mu_for(MODULI[1])), (MODULI[6], model.mu_for(MODULI[6]))]
    previous_close = at
    trial = 0

    def commit(at, trial):
        q, mu = constants[trial % 2]
        case.limb(at, 1, q, mu)
        case.schedule_ring()
        return case.ring[-1]["data_cycle"]

    # commits while the previous group of that limb drains
    for n in range(3):
        data = commit(previous_close + model.DRAIN_START + 150, n)
        previous_close = case.product(data + 400, next(tags), limb=1, seed=500)
    trial = 3

    # commits around the drain start, one cycle apart
    for offset in range(-4, 45):
        write_at = previous_close + model.DRAIN_START + BEATS + 20 - offset
        data = commit(write_at, trial)
        close = data + offset - model.DRAIN_START
        assert close - 127 > previous_close + 1
        previous_close = case.product(close - 127, next(tags), limb=1, seed=500)
        trial += 1
    end = previous_close + model.DRAIN_START + BEATS + 13 + 300
    case.build(end)
    sim = case.sim
    unsure = [group.number for group in sim.groups if group.alternative is not None]
    assert 3 <= len(unsure) <= 45, unsure
    return case


def clk_reset():
    case = Case("clk_reset", "rst_n alone in mid-drain, mid-group, while idle and with a group in its first cycle after", 71)
    case.power_on()
    at = case.configure(100, credits=36, limbs=2, k=20, threshold=0x80)
    tags = tag_source(40)
    seed = 600

    # mid-drain with credits outstanding, mid-group
    closes = back_to_back(case, at, [(3, 0)] * 3, tags, seed)
    fall = closes[1] + model.DRAIN_START + 150
    case.gap(fall - 25, fall + 30)
    case.pass_beats(fall - 30, 60)
    release = case.clk_reset(fall)
    case.read(fall - 5, REGISTER_CREDIT, 0, mask=0)
    case.write(fall + 2, REGISTER_THRESHOLD, 0x90)

    # after it: full rate against the crossbar's capacity, new threshold
    start = closes[-1] + 200
    closes = back_to_back(case, start, [(3, 0)] * 4, tags, seed)
    case.gap(closes[1] + model.DRAIN_START + 100, closes[1] + model.DRAIN_START + 200)
    cycle = closes[-1] + 2 * BEATS + 300
    case.read(cycle - 200, REGISTER_CREDIT)
    case.read(cycle - 190, REGISTER_THRESHOLD, 0x90)
    case.read(cycle - 180, REGISTER_REQUESTS)

    # a group in the first cycle after the reset ends
    fall = cycle
    release = case.clk_reset(fall)
    first = release + 4
    case.pass_beats(first, 1)
    case.pass_beats(first + 5, 1)
    close = case.group(first, 2, next(tags), limb=1, scale=0x88, seed=seed)
    cycle = close + 2 * BEATS + 300

    # while the stream and the drains are idle
    fall = cycle
    case.pass_beats(fall - 3, 20)
    release = case.clk_reset(fall)
    closes = back_to_back(case, release + 30, [(1, 300)], tags, seed)
    cycle = closes[-1] + 2 * BEATS + 300
    case.read(cycle - 150, REGISTER_CREDIT)
    case.read(cycle - 140, REGISTER_OVERRUNS)

    # test_mode: rst_n in mid-drain with a request held, then normal traffic
    case.ready(cycle, 0)
    closes = back_to_back(case, cycle, [(1, 0), (1, 0)], tags, seed)
    fall = closes[0] + model.DRAIN_START + BEATS + 150
    case.pass_beats(fall - 20, 50)
    release = case.test_mode_reset(fall)
    case.ready(release + 20, 1)
    closes = back_to_back(case, release + 30, [(3, 0), (3, 0)], tags, seed)
    cycle = closes[-1] + 2 * BEATS + 300
    case.read(cycle - 150, REGISTER_CREDIT)
    case.read(cycle - 140, REGISTER_REQUESTS)
    end = cycle
    case.build(end)
    sim = case.sim
    assert sum(group.lost for group in sim.groups) >= 3
    assert not any(group.dropped for group in sim.groups)
    assert sum(request.get("take") is None for request in sim.requests) == 1
    return case


def ring_protocol(case, at):
    foreign = header(1, REGISTER_ID, node=0x3B)
    case.ring_word(at, foreign, 0x11111111, foreign, 0x11111111)
    foreign = header(2, REGISTER_CREDIT, node=0x3B)
    case.ring_word(at, foreign, 0x000000FF, foreign, 0x000000FF)
    served = header(1, REGISTER_CREDIT, done=1)
    case.ring_word(at, served, 0x22222222, served, 0x22222222)
    for op in (0, 3):
        word = header(op, REGISTER_CREDIT)
        case.ring_word(at, word, 0x000000FF, word, 0x000000FF, flags=DONE_UNCHECKED)
    lone = header(2, REGISTER_CREDIT)
    case.ring_word(at, lone, 0, lone, 0, flags=LONE_HEADER)
    reserved = header(1, REGISTER_ID, reserved=0xABC)
    case.ring_word(at + 10, reserved, 0, reserved | (1 << 29), 0x7AC00001 | (SLICES << 8))
    case.read(at + 10, 0x0A, 0)
    case.read(at + 10, 0x7F, 0)
    case.write(at + 10, 0x0A, 0x12345678, effect=False)
    case.write(at + 10, REGISTER_ID, 0x12345678, effect=False)
    case.read(at + 10, 0x0A, 0)
    case.read(at + 10, REGISTER_ID, 0x7AC00001 | (SLICES << 8))
    case.write(at + 10, REGISTER_LIMB_Q, 0x0ABCDEF1)
    case.write(at + 10, REGISTER_LIMB_MU, 0xFEDCBA98)
    case.read(at + 10, REGISTER_LIMB_Q, 0x0ABCDEF1, mask=0x0FFFFFFF)
    case.read(at + 10, REGISTER_LIMB_MU, 0xFEDCBA98)
    case.read(at + 10, REGISTER_LIMB_COMMIT, 0)
    case.write(at + 250, REGISTER_CREDIT, 3)
    case.write(at + 250, REGISTER_THRESHOLD, 0x11, flags=MUST_RETRY)
    case.write(at + 250, REGISTER_LIMB_Q, 0x08000001)
    case.read(at + 250, REGISTER_LIMB_Q, 0x08000001, mask=0x0FFFFFFF)
    case.read(at + 350, REGISTER_THRESHOLD, case.threshold)
    case.read(at + 500, REGISTER_CREDIT)

    # the ring master repeats a write that is answered with retry
    case.write(at + 600, REGISTER_CREDIT, 2)
    case.write(at + 600, REGISTER_THRESHOLD, 0x33, flags=MAY_RETRY)
    case.read(at + 900, REGISTER_THRESHOLD, 0x33)
    case.read(at + 910, REGISTER_CREDIT)
    return at + 1000


def ring_reset():
    case = Case("ring_reset", "ring protocol, retries, ring_rst_n alone in mid-traffic and a packet in its first cycle after", 81)
    case.power_on()
    at = case.configure(100, credits=24, limbs=2, k=2, threshold=0x80)
    at = ring_protocol(case, at)
    tags = tag_source(50)
    closes = back_to_back(case, at, [(3, 0)] * 5, tags, seed=700)
    fall = closes[1] + model.DRAIN_START + 100
    release = case.ring_reset(fall)
    case.read(fall + 2, REGISTER_CREDIT, 0, mask=0)
    case.schedule_ring()
    release_ring = model.ring_cycle_at(case.resets[-1][1] + case.resets[-1][2])
    first_cycle = clk_cycle_at(ring_edge(release_ring + 4) - RING_PERIOD // 2)
    case.read(first_cycle, REGISTER_ID, 0x7AC00001 | (SLICES << 8))
    case.schedule_ring()
    assert case.ring[-1]["ring_cycle"] == release_ring + 4
    case.read(first_cycle + 5, REGISTER_THRESHOLD, case.threshold)
    case.read(first_cycle + 100, REGISTER_CREDIT)
    case.read(first_cycle + 110, REGISTER_REQUESTS)
    case.read(first_cycle + 120, REGISTER_LIMB_Q, 0)
    at = closes[3] + model.DRAIN_START + 200
    case.limb(at, 0, MODULI[0])
    case.limb(at + 60, 1, MODULI[1])
    case.write(at + 120, REGISTER_THRESHOLD, 0x80)
    cycle = closes[-1] + 2 * BEATS + 300
    case.read(cycle - 150, REGISTER_REQUESTS)
    case.read(cycle - 140, REGISTER_CREDIT)
    case.build(cycle)
    sim = case.sim
    assert not any(group.alternative is not None or group.dropped for group in sim.groups)
    return case


def away_from_ring_edges(cycle, offset):
    """The first clk cycle from cycle in which a port edge offset into it is a quarter ring period from any ring_clk edge."""
    while not RING_PERIOD // 4 <= (cycle * CLK_PERIOD + offset - RING_FIRST_EDGE) % RING_PERIOD <= 3 * RING_PERIOD // 4:
        cycle += 1
    return cycle


def separate_resets(case, cycle, gap):
    """rst_n low eight clk cycles from cycle, ring_rst_n low eight ring cycles from gap clk cycles after rst_n rises."""
    fall = cycle * CLK_PERIOD + 13
    ring_fall = fall + (MINIMUM_RESET + gap) * CLK_PERIOD
    case.reset(1, fall, MINIMUM_RESET * CLK_PERIOD)
    case.reset(2, ring_fall, MINIMUM_RESET * RING_PERIOD)
    return clk_cycle_at(ring_fall + MINIMUM_RESET * RING_PERIOD)


def both_reset(case, cycle, ring_offset=0.0):
    fall = cycle * CLK_PERIOD + 13
    ring_fall = fall - int(ring_offset * 10000) - 7
    case.reset(2, ring_fall, 8 * RING_PERIOD)
    case.reset(1, fall, 8 * CLK_PERIOD)
    return clk_cycle_at(ring_fall + 8 * RING_PERIOD)


def reset_sweep():
    case = Case("reset_sweep", "resets at their least length in each cycle of a ring transfer and from random starts", 91)
    case.power_on()
    at = case.configure(100, credits=8, limbs=1, k=1)
    credit = 8

    # rst_n alone in each clk cycle of a CREDIT crossing
    for offset in range(0, 40):
        case.write(at, REGISTER_CREDIT, 1)
        case.schedule_ring()
        data = case.ring[-1]["data_cycle"]
        case.clk_reset(data + offset - 4)
        credit += 1
        case.read(data + 200, REGISTER_CREDIT, credit)
        at = data + 220

    # ring_rst_n alone in each ring cycle of a THRESHOLD crossing, after its data word has left
    crossing = []
    for offset in range(0, 11):
        case.write(at, REGISTER_THRESHOLD, 0x40 + offset)
        case.schedule_ring()
        crossing.append(case.ring[-1])
        ring_cycle = case.ring[-1]["ring_cycle"] + 1
        fall = ring_edge(ring_cycle + offset) - RING_PERIOD // 2 + 11
        case.reset(2, fall, 8 * RING_PERIOD)
        after = clk_cycle_at(fall + 8 * RING_PERIOD) + 30
        case.read(after, REGISTER_THRESHOLD, 0x40 + offset)
        case.write(after + 10, REGISTER_THRESHOLD, 0x20 + offset)
        case.read(after + 80, REGISTER_THRESHOLD, 0x20 + offset)
        at = after + 120
    case.read(at, REGISTER_CREDIT, credit)
    at += 40

    # both resets in each clk cycle of a CREDIT crossing
    for offset in range(0, 40):
        case.write(at, REGISTER_CREDIT, 5)
        case.schedule_ring()
        data = case.ring[-1]["data_cycle"]
        release = both_reset(case, data + offset - 4, ring_offset=0.5)
        case.read(release + 40, REGISTER_CREDIT, 0)
        case.write(release + 60, REGISTER_CREDIT, 3)
        case.read(release + 200, REGISTER_CREDIT, 3)
        at = release + 220

    # both resets from random starts: groups open, drains waiting on a full request queue
    at = case.configure(at, credits=20, limbs=1, k=1, threshold=0x30)
    tags = tag_source(60)
    for trial in range(3):
        case.ready(at, 0)
        closes = back_to_back(case, at, [(1, 260)] * 18, tags, seed=800)
        random_cycle = closes[-1] - case.random.randint(1, 120)
        release = both_reset(case, random_cycle, ring_offset=case.random.uniform(0.1, 30.0))
        case.ready(release + 10, 1)
        at = release + 60
        at = case.configure(at, credits=20, limbs=1, k=1, threshold=0x30)
        closes = back_to_back(case, at, [(3, 0)], tags, seed=800)
        at = closes[-1] + BEATS + 200
    end = at + 100
    case.build(end)
    assert all(record["effect"] is not None for record in crossing)
    return case


def crossings():
    case = Case("crossings", "resets in each cycle of a status snapshot and of a configuration write crossing", 101)
    case.power_on()
    at = case.configure(100, credits=20, limbs=1, k=1)
    handshakes = case.handshakes
    checks = []
    state = dict(credit=20, requests=1, threshold=0x80, writes=0)

    # rst_n while a drain reads at full rate, so that reads are in flight in every slice
    close = case.group(at, 1, 4)
    case.clk_reset(close + model.DRAIN_START + 150)
    at = close + model.DRAIN_START + BEATS + 200

    # one group with a level mismatch, so that the status counters are not zero
    close = case.group(at, 2, 5, changes={1: dict(level=4)})
    at = close + model.DRAIN_START + BEATS + 200

    def launch_all():
        case.schedule_ring()
        for record in case.ring:
            word = record["header"]
            served = word >> 30 == 2 and (word >> 20) & 0xFF == NODE and not (word >> 29) & 1
            if served and word & 0xFF in CROSSING_REGISTERS and not record["flags"] & MUST_RETRY:
                handshakes.add_launch(record["ring_cycle"] + 2)
        return case.ring[-1]["ring_cycle"] + 2

    def read_back(cycle, register, value):
        case.read(cycle, register, value)
        checks.append((len(case.ring) - 1, register, value))

    def place(kind, cycle):
        fall = cycle * CLK_PERIOD + 13
        if kind & 1:
            case.reset(1, fall, MINIMUM_RESET * CLK_PERIOD)
        if kind & 2:
            case.reset(2, fall, MINIMUM_RESET * RING_PERIOD)
        return clk_cycle_at(fall + MINIMUM_RESET * (RING_PERIOD if kind & 2 else CLK_PERIOD))

    def after_ring_reset(kind, release):
        """Read-backs after a reset that includes ring_rst_n; returns the next free cycle."""
        cycle = release + 100
        state["requests"] = 0
        if kind == 2:
            read_back(cycle, REGISTER_CREDIT, state["credit"])
            read_back(cycle + 10, REGISTER_REQUESTS, 0)
            read_back(cycle + 20, REGISTER_THRESHOLD, state["threshold"])
            case.write(cycle + 30, REGISTER_CREDIT, 1)
            state["credit"] += 1
        else:
            read_back(cycle, REGISTER_CREDIT, 0)
            read_back(cycle + 10, REGISTER_THRESHOLD, 0xFF)
            case.write(cycle + 30, REGISTER_CREDIT, 3)
            state["credit"] = 3
            state["threshold"] = 0xFF
        read_back(cycle + 160, REGISTER_CREDIT, state["credit"])
        return cycle + 180

    def sweep(kind, window, trial):
        """Places the reset in each clk cycle of one handshake, from three cycles before it to its end."""
        nonlocal at
        offset = -3
        while True:
            handshakes.run_until(clk_edge(at - 4))
            first, last = window()
            start, end = clk_cycle_at(ring_edge(first)), clk_cycle_at(ring_edge(last))
            release = place(kind, start + offset)
            at = trial(kind, max(release, end))
            launch_all()
            at = max(at, clk_cycle_at(ring_edge(case.ring[-1]["ring_cycle"] + 3)))
            if start + offset >= end:
                return
            offset += 1

    # resets in each cycle of a status snapshot
    def snapshot_trial(kind, release):
        if kind == 1:
            read_back(release + 10, REGISTER_CREDIT, state["credit"])
            read_back(release + 20, REGISTER_REQUESTS, state["requests"])
            return release + 40
        return after_ring_reset(kind, release)

    for kind in (1, 2, 3):
        sweep(kind, lambda: handshakes.next_snapshot(at), snapshot_trial)

    # resets in each cycle of a write crossing: CREDIT for rst_n alone and both, RESCALE_THRESHOLD for ring_rst_n alone
    pending = {}

    def write_window():
        kind = pending["kind"]
        state["writes"] += 1
        register, value = {1: (REGISTER_CREDIT, 1), 2: (REGISTER_THRESHOLD, 0x40 + state["writes"] % 0x40),
                           3: (REGISTER_CREDIT, 5)}[kind]
        case.write(at, register, value, effect=kind != 3)
        pending["record"] = case.ring[-1]
        return handshakes.write_window(launch_all())

    def write_trial(kind, release):
        if kind == 1:
            state["credit"] += 1
            read_back(release + 30, REGISTER_CREDIT, state["credit"])
            return release + 50
        if kind == 2 and not case.stopped(pending["record"]):
            state["threshold"] = pending["record"]["data"] & 0xFF
        return after_ring_reset(kind, release)

    for kind in (1, 2, 3):
        pending["kind"] = kind
        sweep(kind, write_window, write_trial)
    end = at + 100
    case.build(end)

    # the read-backs, as the model has them
    sim = case.sim
    for number, register, value in checks:
        cycle = case.ring[number]["data_cycle"]
        if register == REGISTER_CREDIT:
            assert sim.credit_history[cycle] == value, (cycle, sim.credit_history[cycle], value)
        elif register == REGISTER_REQUESTS:
            assert sim.counter_history[cycle]["requests"] == value, (cycle, value)
    return case


def ring_keep():
    case = Case("ring_keep", "ring_rst_n alone keeps limb table, threshold and credits; writes right after both resets; "
                "overlapping resets", 111)
    case.power_on()
    at = case.configure(100, credits=30, limbs=1, k=2, threshold=0x80)
    tags = tag_source(20)
    q, mu = case.limbs[0]

    def first_packet():
        fall, length = [reset[1:] for reset in case.resets if reset[0] & 2][-1]
        release_ring = model.ring_cycle_at(fall + length)
        return release_ring, clk_cycle_at(ring_edge(release_ring + 4) - RING_PERIOD // 2)

    # ring_rst_n alone in mid-group, then limb 0 written again from the first ring cycle after it
    first = at
    close = case.group(first, 1, next(tags), limb=0, seed=900)
    case.ring_reset(first + 64)
    release_ring, cycle = first_packet()
    case.limb(cycle, 0, q, mu)
    case.schedule_ring()
    assert case.ring[-3]["ring_cycle"] == release_ring + 4
    rewrite = case.ring[-1]

    # a group opening after it, with a scale at the threshold or above
    start = close + model.DRAIN_START + BEATS + 40
    close = case.group(start, 1, next(tags), limb=0, scale=0x90, seed=901)
    at = close + model.DRAIN_START + BEATS + 200
    case.read(at - 120, REGISTER_THRESHOLD, 0x80)
    case.read(at - 110, REGISTER_CREDIT, 30)

    # both resets clear the credits and the threshold
    release = both_reset(case, at)
    case.read(release + 40, REGISTER_CREDIT, 0)
    case.read(release + 50, REGISTER_THRESHOLD, 0xFF)
    at = case.configure(release + 80, credits=50, limbs=0)

    # CREDIT writes with ring_rst_n falling 0 to 5 clk cycles after the data word is taken, and one it stops
    credit = 50
    trials = []
    for delay in (0, 1, 2, 3, 4, 5, None):
        case.write(at, REGISTER_CREDIT, 5)
        case.schedule_ring()
        record = case.ring[-1]
        if delay is None:
            fall = ring_edge(record["ring_cycle"]) - RING_PERIOD // 2
        else:
            fall = ring_edge(record["ring_cycle"] + 1) + delay * CLK_PERIOD + 15
            credit += 5
        case.reset(2, fall, MINIMUM_RESET * RING_PERIOD)
        release = clk_cycle_at(fall + MINIMUM_RESET * RING_PERIOD)
        case.read(release + 100, REGISTER_CREDIT, credit)
        trials.append((record, delay, case.ring[-1], credit))
        at = release + 120

    # CREDIT reads in the first ring cycles that the node takes after ring_rst_n alone, datapath idle
    release = both_reset(case, at)
    at = case.configure(release + 80, credits=54, limbs=0)
    case.ring_reset(at)
    release_ring, cycle = first_packet()
    for _ in range(3):
        case.read(cycle, REGISTER_CREDIT, 54)
    case.read(cycle, REGISTER_THRESHOLD, 0x80)
    case.read(cycle, REGISTER_LIMB_Q, 0)
    case.schedule_ring()
    reads = case.ring[-5:-2]
    assert [record["ring_cycle"] - release_ring for record in reads] == [4, 6, 8]

    # both resets, then RESCALE_THRESHOLD in the first ring cycle that the node takes and CREDIT right behind it
    at = away_from_ring_edges(cycle + 100, 13 - 7)
    both_reset(case, at)
    release_ring, cycle = first_packet()
    case.write(cycle, REGISTER_THRESHOLD, 0x50)
    case.write(cycle, REGISTER_CREDIT, 40, flags=MAY_RETRY)
    case.schedule_ring()
    threshold, credit = case.ring[-2:]
    assert [threshold["ring_cycle"] - release_ring, credit["ring_cycle"] - release_ring] == [4, 6]

    # The node answers CREDIT with retry until the threshold's handshake is idle, and the ring master repeats it
    # every third ring cycle. Its landing is allowed one repeat more than the handshake model gives.
    handshakes = case.handshakes
    launch = threshold["ring_cycle"] + 2
    handshakes.add_launch(launch)
    before = handshakes.ahead(ring_edge(launch) - 1)
    assert not before.clear and not any(before.clear_seen)
    idle = handshakes.write_window(launch)[1]
    assert credit["ring_cycle"] < idle
    repeat = credit["ring_cycle"]
    while repeat < idle:
        repeat += 3
    credit["taken_by"] = repeat + 3
    handshakes.add_launch(repeat + 2)
    idle = handshakes.write_window(repeat + 2)[1]
    case.limb(clk_cycle_at(ring_edge(idle + 3)) + 1, 0, q, mu)
    case.schedule_ring()
    assert case.ring[-1]["ring_cycle"] > idle + 3

    # a group opening after the threshold has landed, then both read back
    close = case.group(cycle + 100, 1, next(tags), limb=0, scale=0x60, seed=902)
    at = close + model.DRAIN_START + BEATS + 140
    case.read(at, REGISTER_THRESHOLD, 0x50)
    case.read(at + 10, REGISTER_CREDIT, 40)
    written = case.ring[-2:]

    # rst_n, then ring_rst_n four clk cycles after it rises: each alone, so the configuration stays
    apart = away_from_ring_edges(at + 40, 13 + 12 * CLK_PERIOD)
    release = separate_resets(case, apart, 4)
    case.read(release + 30, REGISTER_THRESHOLD, 0x50)
    case.read(release + 40, REGISTER_CREDIT, 40)
    kept_reads = case.ring[-2:]
    close = case.group(release + 30, 1, next(tags), limb=0, scale=0x60, seed=903)

    # the same with ring_rst_n one clk cycle after rst_n rises: the internal resets overlap and clear everything
    at = close + model.DRAIN_START + BEATS + 60
    overlap = away_from_ring_edges(at, 13 + 9 * CLK_PERIOD)
    release = separate_resets(case, overlap, 1)
    case.read(release + 40, REGISTER_CREDIT, 0)
    case.read(release + 50, REGISTER_THRESHOLD, 0xFF)
    cleared_reads = case.ring[-2:]
    at = case.configure(release + 80, credits=30, limbs=1)
    case.read(at, REGISTER_THRESHOLD, 0x80)
    case.read(at + 10, REGISTER_CREDIT, 30)

    # both resets overlapping in one clk cycle while a CREDIT write crosses: ring_rst_n falls 3.6 ns after the node
    # takes the data word, or up to 0.675 ns sooner, in the cycle after the one in which rst_n, low for 17 cycles, is
    # sampled high again
    release = both_reset(case, at + 60)
    at = case.configure(release + 80, credits=10, limbs=0)
    case.read(at + 10, REGISTER_CREDIT, 10)
    late_writes = []
    for shift in (0, 2250, 4500, 6750):
        case.write(at + 80, REGISTER_CREDIT, 7)
        case.schedule_ring()
        late = case.ring[-1]
        ring_fall = ring_edge(late["ring_cycle"] + 1) + 36000 - shift
        rise = (clk_cycle_at(ring_fall) - 1) * CLK_PERIOD + 13
        case.reset(1, rise - 17 * CLK_PERIOD, 17 * CLK_PERIOD)
        case.reset(2, ring_fall, MINIMUM_RESET * RING_PERIOD)
        release = clk_cycle_at(ring_fall + MINIMUM_RESET * RING_PERIOD)
        case.read(release + 40, REGISTER_CREDIT, 0)
        late_writes.append((late, clk_cycle_at(rise), case.ring[-1]))
        case.write(release + 60, REGISTER_CREDIT, 10)
        case.read(release + 200, REGISTER_CREDIT, 10)
        at = release + 220
    end = at + 100
    case.build(end)

    # the drain of the first group starts before the rewrite crosses and uses the kept entry
    sim = case.sim
    kept, after, fresh, across = sim.groups
    assert kept.reads[0] == kept.close + model.DRAIN_START <= rewrite["data_cycle"]
    assert kept.constants == (q, mu) and kept.alternative is None and len(kept.reads) == BEATS
    assert sim.threshold_at(after.opened + 1) == 0x80 and after.rescale == 1 and after.scale < 0xFF
    for record, delay, read, value in trials:
        assert (record["effect"] is None) == (delay is None)
        assert sim.credit_history[read["data_cycle"]] == value, (delay, value)
    assert all(sim.credit_history[record["data_cycle"]] == 54 for record in reads)

    # the clear of both resets ends before the first writes after them, which take effect
    assert all(latest < threshold["data_cycle"] for earliest, latest in sim.clears() if earliest < threshold["data_cycle"])
    assert threshold["effect"] is not None and credit["effect"] is not None
    assert sim.threshold_at(fresh.opened + 1) == 0x50 and fresh.rescale == 1 and fresh.scale < 0x80
    assert sim.settled("credit", written[1]["data_cycle"]) == 40

    # the model finds no overlap in the resets four cycles apart and one in those one cycle apart
    def overlaps(cycle):
        return [window for window in sim.overlaps() if cycle <= window[0] < cycle + 60]

    assert not overlaps(apart) and len(overlaps(overlap)) == 1
    assert sim.settled("credit", kept_reads[1]["data_cycle"]) == 40
    assert sim.threshold_at(across.opened + 1) == 0x50 and across.rescale == 1
    for group in (fresh, across):
        assert group.constants == (q, mu) and group.alternative is None and len(group.reads) == BEATS
    assert sim.credit_history[cleared_reads[0]["data_cycle"]] == 0
    assert sim.threshold_at(cleared_reads[1]["data_cycle"]) == 0xFF

    # each late write is answered and crosses, and the internal resets overlap in exactly cycle R + 3
    for late, rise_cycle, read in late_writes:
        assert late["effect"] is not None
        assert overlaps(rise_cycle - 20) == [(rise_cycle + 3, rise_cycle + 3, overlaps(rise_cycle - 20)[0][2])]
        assert sim.credit_history[read["data_cycle"]] == 0
    return case


CASES = [workload, groups, queue_case, overrun, credits, limbs, clk_reset, ring_reset, ring_keep, reset_sweep,
         crossings]




def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    wanted = sys.argv[2:]
    for maker in CASES:
        if wanted and maker.__name__ not in wanted:
            continue
        case = maker()
        path, length = case.write_file(directory)
        print("%s (%d words)" % (case.summary(), length))


if __name__ == "__main__":
    main()
