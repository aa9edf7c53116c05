import bisect
import copy
from collections import deque

SLICES = 6
MASK64 = (1 << 64) - 1
QUEUE_ENTRIES = 16
DRAIN_QUEUE = 4
DRAIN_START = 9
READ_TO_BEAT = 13
RETURN_TO_READ = 3
TAKE_TO_START = 3
BEATS = 3 * 128

# BENCH CLOCKS, IN TENTHS OF A PICOSECOND
CLK_PERIOD = 9090
RING_PERIOD = 40000
RING_FIRST_EDGE = 13137


def clk_edge(n):
    return CLK_PERIOD // 2 + n * CLK_PERIOD


def clk_cycle_at(time):
    if time < CLK_PERIOD // 2:
        return 0
    return (time - CLK_PERIOD // 2) // CLK_PERIOD + 1


def ring_edge(m):
    return RING_FIRST_EDGE + m * RING_PERIOD


def ring_cycle_at(time):
    if time < RING_FIRST_EDGE:
        return 0
    return (time - RING_FIRST_EDGE) // RING_PERIOD + 1


# RING HANDSHAKES

class Synchronizer:
    """Reset synchronizer: two stages cleared while the port is low, then two plain stages."""

    def __init__(self):
        self.release = [0, 0]
        self.hold = 0
        self.stage = 0

    def asserted(self):
        return not self.stage

    def edge(self, cleared, low):
        # cleared: the port was low at some time since the last edge; low: it is low at this edge
        if cleared:
            self.release = [0, 0]
        self.hold, self.stage = self.release[1], self.hold
        self.release = [0, 0] if low else [1, self.release[0]]


def ring_reset_edges(lows, last):
    """Ring edges up to last at which the node's internal reset acts, for ring_rst_n low in the given intervals."""
    synchronizer = Synchronizer()
    edges = set()
    for m in range(last + 1):
        if synchronizer.asserted():
            edges.add(m)
        start = ring_edge(m - 1) if m else 0
        Handshakes.sync_edge(synchronizer, lows, start, ring_edge(m))
    return edges


class Handshakes:
    """The write and snapshot handshakes between ring_clk and clk, edge by edge at the bench's clocks.

    The cases use it to find the cycles of one whole handshake, so that a reset can be placed in each of them.
    """

    def __init__(self):
        self.clk_lows = []
        self.ring_lows = []
        self.launches = set()
        self.time = 0
        self.clk_next = 0
        self.ring_next = 0
        self.reset = Synchronizer()
        self.config = Synchronizer()
        self.ring = Synchronizer()
        self.clear = 0
        self.clear_hold = 0
        self.clear_seen = [0, 0]
        self.snapshot_request = 0
        self.snapshot_seen = [0, 0]
        self.snapshot_sync = [0, 0]
        self.snapshot_acknowledge = 0
        self.write_request = 0
        self.write_seen = [0, 0]
        self.write_sync = [0, 0]
        self.write_acknowledge = 0
        self.snapshot_rises = []
        self.write_idle = []

    def add_reset(self, kind, fall, length):
        assert fall >= self.time, (fall, self.time)
        if kind & 1:
            self.clk_lows.append((fall, fall + length))
        if kind & 2:
            self.ring_lows.append((fall, fall + length))

    def add_launch(self, ring_cycle):
        self.launches.add(ring_cycle)

    @staticmethod
    def sync_edge(synchronizer, lows, start, end):
        cleared = any(fall <= end and rise > start for fall, rise in lows)
        low = any(fall <= end < rise for fall, rise in lows)
        synchronizer.edge(cleared, low)

    def run_until(self, time):
        while True:
            clk_time = clk_edge(self.clk_next)
            ring_time = ring_edge(self.ring_next)
            if min(clk_time, ring_time) > time:
                break
            if clk_time < ring_time:
                self.clk_step(clk_time)
            else:
                self.ring_step(ring_time)
        self.time = time

    @staticmethod
    def acknowledge(sync, acknowledge, request):
        # clk end of one handshake: raised once the synchronized request is seen, dropped once it is gone
        seen = sync[1]
        if seen and not acknowledge:
            acknowledge = 1
        elif not seen:
            acknowledge = 0
        return [request, sync[0]], acknowledge

    def clk_step(self, time):
        # only both resets together stop the clk end of either handshake; the write end also in the first overlap cycle
        both = self.reset.asserted() and self.config.asserted()
        if self.clear:
            self.snapshot_sync = [0, 0]
            self.snapshot_acknowledge = 0
        else:
            self.snapshot_sync, self.snapshot_acknowledge = self.acknowledge(
                self.snapshot_sync, self.snapshot_acknowledge, self.snapshot_request)
        if self.clear:
            self.write_sync = [0, 0]
            self.write_acknowledge = 0
        elif both:
            self.write_sync = [self.write_request, self.write_sync[0]]
            self.write_acknowledge = 0
        else:
            self.write_sync, self.write_acknowledge = self.acknowledge(
                self.write_sync, self.write_acknowledge, self.write_request)

        # configuration clear: from the cycle after the first of the overlap until seven cycles after the
        # configuration reset
        self.clear = int(both or self.clear_hold > 0)
        if both:
            self.clear_hold = 6
        elif not self.config.asserted() and self.clear_hold:
            self.clear_hold -= 1

        previous = clk_edge(self.clk_next - 1) if self.clk_next else 0
        self.sync_edge(self.reset, self.clk_lows, previous, time)
        self.sync_edge(self.config, self.ring_lows, previous, time)
        self.clk_next += 1

    def ring_step(self, time):
        m = self.ring_next

        # snapshot: runs through a ring reset alone and stops for the clear of both
        if self.clear_seen[1]:
            self.snapshot_request = 0
            self.snapshot_seen = [0, 0]
        else:
            seen = self.snapshot_seen[1]
            self.snapshot_seen = [self.snapshot_acknowledge, self.snapshot_seen[0]]
            if not self.snapshot_request and not seen:
                self.snapshot_request = 1
                self.snapshot_rises.append(m)
            elif self.snapshot_request and seen:
                self.snapshot_request = 0
        self.clear_seen = [self.clear, self.clear_seen[0]]

        # write: the ring reset drops the request
        if self.ring.asserted():
            self.write_request = 0
            self.write_seen = [0, 0]
        else:
            seen = self.write_seen[1]
            self.write_seen = [self.write_acknowledge, self.write_seen[0]]
            if m in self.launches:
                self.write_request = 1
            elif seen:
                self.write_request = 0
        if not (self.write_request or self.write_seen[1]):
            self.write_idle.append(m)
        previous = ring_edge(m - 1) if m else 0
        self.sync_edge(self.ring, self.ring_lows, previous, time)
        self.ring_next += 1

    def ahead(self, time):
        """A copy run on to the given time, for looking ahead without moving this one."""
        future = copy.deepcopy(self)
        future.run_until(time)
        return future

    def next_snapshot(self, cycle):
        """Ring cycles of the first whole snapshot handshake that starts after clk cycle cycle."""
        future = self.ahead(clk_edge(cycle + 200))
        rises = [m for m in future.snapshot_rises if ring_edge(m) > clk_edge(cycle)]
        return rises[0], rises[1]

    def write_window(self, launch):
        """Ring cycles from a write's request to the edge after which the ring end takes the next write."""
        future = self.ahead(ring_edge(launch + 40))
        return launch, next(m for m in future.write_idle if m > launch)


# ARITHMETIC

def splitmix(state):
    state = (state + 0x9E3779B97F4A7C15) & MASK64
    z = state
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return state, z ^ (z >> 31)


def operands(seed, index, mode, q):
    state = ((seed << 7) | index) & MASK64
    values = []
    for _ in range(4 * SLICES):
        state, word = splitmix(state)
        raw = word & 0xFFFFFFF
        if mode == 0:
            value = raw - q if raw >= q else raw
        elif mode == 1:
            value = q - 1
        elif mode == 2:
            value = raw
        else:
            value = 0
        values.append(value)
    return [tuple(values[4 * s:4 * s + 4]) for s in range(SLICES)]


def pass_through_data(seed, number):
    state = ((seed << 16) | number) & MASK64
    data = 0
    for word in range(8):
        state, value = splitmix(state)
        data |= value << (64 * word)
    return data


def components(a0, a1, b0, b1):
    d0 = a0 * b0
    d2 = a1 * b1
    middle = (a0 + a1) * (b0 + b1)
    return d0, middle - d0 - d2, d2


def barrett(x, q, mu):
    t = (x * mu) >> 64
    r0 = (x - t * q) % (1 << 30)
    r1 = r0 - q if r0 >= q else r0
    r2 = r1 - q if r1 >= q else r1
    return r2 % (1 << 28)


def mu_for(q):
    return (1 << 64) // q


# SIDEBAND AND FIELDS

def sideband(index, mark, limb, level, scale, tag):
    return index | (mark << 7) | (limb << 8) | (level << 13) | (scale << 18) | (tag << 26)


def request_word(group):
    if group.rescale is None:
        raise ValueError("group %d starts while the rescale threshold changes" % group.number)
    return (group.tag
            | (group.limb << 6)
            | (group.level << 11)
            | (group.scale << 16)
            | (group.rescale << 24)
            | (group.level_mismatch << 25)
            | (group.scale_mismatch << 26)
            | (group.limb_mismatch << 27)
            | (group.dropped << 28)
            | (group.too_long << 29)
            | (min(group.products, 128) << 30))


class Segment:
    def __init__(self, start, first, count, stride, mark0, mark127, limb, level, scale, tag,
                 seed, mode, q, noise):
        self.start = start
        self.first = first
        self.count = count
        self.stride = stride
        self.mark0 = mark0
        self.mark127 = mark127
        self.limb = limb
        self.level = level
        self.scale = scale
        self.tag = tag
        self.seed = seed
        self.mode = mode
        self.q = q
        self.noise = noise

    def beats(self):
        for n in range(self.count):
            index = self.first + n
            if index == 0:
                mark = self.mark0
            elif index == 127:
                mark = self.mark127
            else:
                mark = (index & 1) if self.noise else 0
            yield self.start + n * self.stride, index, mark

    @property
    def end(self):
        return self.start + (self.count - 1) * self.stride


class Group:
    def __init__(self, number, bank, beat_fields, threshold, opened):
        index, mark, limb, level, scale, tag = beat_fields
        self.number = number
        self.bank = bank
        self.tag = tag
        self.limb = limb
        self.level = level
        self.scale = scale
        self.rescale = None if threshold is None else int(scale >= threshold)
        self.level_mismatch = 0
        self.scale_mismatch = 0
        self.limb_mismatch = 0
        self.dropped = 0
        self.dropped_by = None
        self.too_long = 0
        self.lost = False
        self.products = 1
        self.slice_sums = [[[0] * 128 for _ in range(3)] for _ in range(SLICES)]
        self.opened = opened
        self.first_beat = None
        self.close = None
        self.reads = []
        self.constants = None
        self.alternative = None
        self.request = None
        self.cancelled = False


class Model:
    """Port-level model of the block, one step per clk cycle."""

    def __init__(self, end):
        self.end = end
        self.segments = []
        self.clk_resets = []
        self.ring_resets = []
        self.credit_writes = []
        self.threshold_writes = []
        self.commits = []
        self.credit_k = []
        self.gaps = []
        self.ks_ready = [(0, 1)]

    # INPUT SCHEDULES

    def reset_window(self, fall, length, period_cycle_at):
        # The internal reset acts from two cycles after the port falls until three cycles after it is sampled high.
        fall_cycle = period_cycle_at(fall)
        release = period_cycle_at(fall + length)
        return fall_cycle + 2, release + 3

    def add_clk_reset(self, fall, length, direct=False):
        if direct:
            # In test_mode the port is the internal reset, so it acts from the edge that first samples it low.
            self.clk_resets.append((clk_cycle_at(fall), clk_cycle_at(fall + length) - 1))
        else:
            self.clk_resets.append(self.reset_window(fall, length, clk_cycle_at))

    def add_ring_reset(self, fall, length):
        self.ring_resets.append(self.reset_window(fall, length, clk_cycle_at))

    def overlaps(self):
        """Clk cycles in which both internal resets are asserted, as (first, last, configuration reset's last)."""
        windows = []
        for clk_first, clk_last in self.clk_resets:
            for ring_first, ring_last in self.ring_resets:
                if clk_first <= ring_last and ring_first <= clk_last:
                    windows.append((max(clk_first, ring_first), min(clk_last, ring_last), ring_last))
        return sorted(windows)

    def clears(self):
        """Windows in which the clear of both resets lands on the limb table and the threshold."""
        # The clear acts from the first cycle in which both internal resets are asserted and is held until seven
        # cycles after the configuration reset ends.
        return [(first - 1, ring_last + 8) for first, last, ring_last in self.overlaps()]

    def in_clk_reset(self, x):
        return any(first <= x <= last for first, last in self.clk_resets)

    def ready_at(self, x):
        value = 1
        for cycle, level in self.ks_ready:
            if cycle <= x:
                value = level
        return value

    def k_at(self, x):
        value = 1
        for cycle, k in self.credit_k:
            if cycle <= x:
                value = k
        return value

    def in_gap(self, x):
        return any(first <= x < last for first, last in self.gaps)

    # CONSTANTS

    def constants_at_start(self, limb, x):
        # Each table event lands somewhere in [earliest, latest]; a drain starting in cycle x sees it only if it landed before x.
        value = (0, 0)
        unsure = None
        events = self.commits + [(earliest, latest, None, 0, 0) for earliest, latest in self.clears()]
        for earliest, latest, target, q, mu in sorted(events, key=lambda event: event[1]):
            if target != limb and target is not None:
                continue
            if latest < x:
                value = (q, mu)
            elif earliest < x:
                if unsure is not None:
                    raise ValueError("two unsettled table writes at drain start %d" % x)
                unsure = (q, mu)
        return value, unsure

    def threshold_at(self, x):
        value = 0xFF
        events = self.threshold_writes + [(earliest, latest, 0xFF) for earliest, latest in self.clears()]
        for earliest, latest, threshold in sorted(events, key=lambda event: event[1]):
            if latest < x:
                value = threshold
            elif earliest <= x:
                return None
        return value

    # RUN

    def run(self):
        beats = {}
        ordered = sorted(self.segments, key=lambda segment: segment.start)
        for earlier, later in zip(ordered, ordered[1:]):
            if later.start <= earlier.end:
                raise ValueError("operand segments overlap at cycle %d" % later.start)
        for segment in self.segments:
            for cycle, index, mark in segment.beats():
                if cycle in beats:
                    raise ValueError("two beats in cycle %d" % cycle)
                beats[cycle] = (segment, index, mark)
        self.beats = beats

        # A CREDIT write that crosses while both resets act is lost: it lands before the overlap clears the count,
        # or the write end, held from the first overlap cycle to the end of the clear, drops it.
        credit_adds = {}
        for earliest, latest, amount in self.credit_writes:
            stopped = [(first, last) for first, last in self.clears() if first <= latest and earliest <= last]
            if any(latest > last for first, last in stopped):
                raise ValueError("CREDIT write in cycles %d to %d may land after the clear of both resets" % (earliest, latest))
            if not stopped:
                credit_adds.setdefault(latest, []).append(amount)
        reset_starts = {first for first, _ in self.clk_resets}
        config_starts = {first for first, _ in self.ring_resets}
        overlaps = self.overlaps()

        groups = []
        queue = deque()
        results = {}
        requests = []
        pending_requests = []
        ks_fifo = deque()
        frees = {}
        occupancy = 0
        count = 0
        returns = {}
        crossbar = deque()
        credit_history = []
        counters = {"overruns": 0, "mismatches": 0, "lost": 0, "requests": 0}
        counter_history = []
        open_group = None
        next_bank = 0
        product_index = 0
        accesses = {}
        last_take = -1
        self.groups = groups

        for x in range(self.end):
            in_reset = self.in_clk_reset(x)

            # CLK RESET
            if x in reset_starts:
                for group in groups:
                    for read in [read for read in group.reads if read + READ_TO_BEAT >= x + 1]:
                        group.reads.remove(read)
                        results.pop(read + READ_TO_BEAT, None)
                        count += 1
                        group.cancelled = True
                for group in list(queue):
                    group.lost = True
                if open_group is not None:
                    open_group.lost = True
                queue.clear()
                open_group = None
                next_bank = 0
                accesses.clear()
                pending_requests = [request for request in pending_requests if request["write"] <= x]
                frees.clear()
                occupancy = 0

            # CONFIGURATION RESET
            if x in config_starts:
                counters = {name: 0 for name in counters}

            # KEY-SWITCH QUEUE
            for request in [request for request in pending_requests if request["write"] == x]:
                ks_fifo.append(request)
                counters["requests"] = (counters["requests"] + 1) & 0xFFFF
                pending_requests.remove(request)
            occupancy -= frees.pop(x, 0)
            taken = None
            if ks_fifo and x > last_take:
                head = ks_fifo[0]
                if head["show"] is None:
                    head["show"] = x
                if self.ready_at(x):
                    taken = ks_fifo.popleft()
                    taken["take"] = x
                    requests.append(taken)
                    frees[x + TAKE_TO_START] = frees.get(x + TAKE_TO_START, 0) + 1
                    last_take = x
            if in_reset:
                if ks_fifo and ks_fifo[0]["show"] is not None and x in reset_starts:
                    requests.append(ks_fifo[0])
                ks_fifo.clear()

            # DRAIN DECISION
            queue_length = len(queue)
            read_now = 0
            if not in_reset and queue:
                head = queue[0]
                if x >= head.close + DRAIN_START:
                    if head.dropped:
                        if occupancy < QUEUE_ENTRIES:
                            occupancy += 1
                            queue.popleft()
                            pending_requests.append({"group": head, "write": x + READ_TO_BEAT + 1,
                                                     "show": None})
                            head.request = pending_requests[-1]
                    elif not head.reads:
                        if count > 0 and occupancy < QUEUE_ENTRIES:
                            occupancy += 1
                            head.constants, head.alternative = self.constants_at_start(head.limb, x)
                            head.reads.append(x)
                            read_now = 1
                    elif count > 0:
                        head.reads.append(x)
                        read_now = 1
                    if not read_now and not head.dropped and count <= 0:
                        for earliest, latest, amount in self.credit_writes:
                            if earliest <= x <= latest:
                                raise ValueError("drain waits for credits while a CREDIT write crosses, cycle %d" % x)
                    if read_now:
                        number = len(head.reads) - 1
                        results[x + READ_TO_BEAT] = (head, number)
                        if len(head.reads) == BEATS:
                            queue.popleft()
                            pending_requests.append({"group": head, "write": x + READ_TO_BEAT + 1,
                                                     "show": None})
                            head.request = pending_requests[-1]

            # OVERRUN CHECKS
            if not in_reset:
                for kind, beat_cycle in (("read", x - 6), ("write", x - 8)):
                    entry = accesses.get((kind, beat_cycle))
                    if entry is None:
                        continue
                    group, index = entry
                    if group.dropped or group.lost:
                        continue
                    for older in groups[max(0, group.number - 12):group.number]:
                        if older.number >= group.number or older.bank != group.bank:
                            continue
                        if older.dropped or older.lost or older.cancelled or older.close is None:
                            continue
                        reads_before = bisect.bisect_left(older.reads, x)
                        if kind == "read":
                            hit = reads_before < BEATS
                        else:
                            hit = reads_before <= 256 + index
                        if hit:
                            group.dropped = 1
                            group.dropped_by = (kind, index)
                            counters["overruns"] = min(counters["overruns"] + 1, 0xFFFF)
                            break

            # SEQUENCER DECISION FOR THE BEAT OF THE LAST CYCLE
            beat_cycle = x - 1
            if not in_reset and beat_cycle in beats and not self.in_clk_reset(beat_cycle):
                segment, index, mark = beats[beat_cycle]
                fields = (index, mark, segment.limb, segment.level, segment.scale, segment.tag)
                if open_group is None:
                    if index == 0 and mark:
                        open_group = Group(len(groups), next_bank, fields, self.threshold_at(x), beat_cycle)
                        open_group.first_beat = beat_cycle
                        next_bank ^= 1
                        groups.append(open_group)
                        product_index = 1
                if open_group is not None:
                    group = open_group
                    if beat_cycle != group.opened:
                        if segment.limb != group.limb:
                            group.limb_mismatch = 1
                        if segment.level != group.level:
                            group.level_mismatch = 1
                        if segment.scale != group.scale:
                            group.scale_mismatch = 1
                    suppressed = product_index > 128
                    if suppressed:
                        group.too_long = 1
                    if not suppressed and not group.dropped:
                        data = operands(segment.seed, index, segment.mode, segment.q)
                        for s in range(SLICES):
                            sums = group.slice_sums[s]
                            for component, value in enumerate(components(*data[s])):
                                sums[component][index] = (sums[component][index] + value) & MASK64
                        if product_index > 1:
                            accesses[("read", beat_cycle)] = (group, index)
                        accesses[("write", beat_cycle)] = (group, index)
                    if index == 127:
                        if mark:
                            group.products = min(product_index, 128)
                            group.close = beat_cycle
                            if group.level_mismatch or group.scale_mismatch or group.limb_mismatch:
                                counters["mismatches"] = min(counters["mismatches"] + 1, 0xFFFF)
                            if queue_length >= DRAIN_QUEUE:
                                group.lost = True
                                counters["lost"] = min(counters["lost"] + 1, 0xFFFF)
                            else:
                                queue.append(group)
                            open_group = None
                        else:
                            product_index += 1
                            group.products = min(product_index, 128)

            # CROSSBAR
            if x in results:
                crossbar.append(x + self.k_at(x))
            returned = 0
            if crossbar and crossbar[0] <= x and not self.in_gap(x):
                crossbar.popleft()
                returned = 1
            returns[x] = returned

            # CREDIT COUNT
            count = count - read_now + returns.get(x - 2, 0)
            for amount in credit_adds.get(x, []):
                count = min(255, count + amount)
            if any(first <= x <= last for first, last, _ in overlaps):
                count = 0
            credit_history.append(count)
            counter_history.append(dict(counters))

        self.results = results
        self.requests = requests
        self.credit_history = credit_history
        self.counter_history = counter_history
        self.queue_left = list(queue)
        self.pending_left = pending_requests + list(ks_fifo)
        return self

    # AFTER THE RUN

    def residues(self, group, constants):
        q, mu = constants
        block = []
        for number in range(BEATS):
            component, index = divmod(number, 128)
            block.append(tuple(barrett(group.slice_sums[s][component][index], q, mu) for s in range(SLICES)))
        return block

    def settled(self, name, cycle, before=120, after=10):
        if name == "credit":
            history = self.credit_history
            values = [history[c] for c in range(max(0, cycle - before), min(self.end, cycle + after))]
        else:
            history = self.counter_history
            values = [history[c][name] for c in range(max(0, cycle - before), min(self.end, cycle + after))]
        if len(set(values)) != 1:
            raise ValueError("%s is not settled around cycle %d: %s" % (name, cycle, sorted(set(values))))
        return values[0]
