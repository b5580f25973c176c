import os
import random
from collections import deque
from dataclasses import dataclass, field

# SIZES
# The class count follows the RTL's define of the same name, which the build passes in the environment.
NUM_PORTS = 16
NUM_TILES = NUM_PORTS // 2
NUM_CLASSES = int(os.environ.get("FSCHED_NUM_CLASSES", "2"))
if not 2 <= NUM_CLASSES <= 4:
    raise ValueError(f"FSCHED_NUM_CLASSES is {NUM_CLASSES}, the design takes 2 to 4")
NUM_FLOWS = NUM_PORTS * NUM_CLASSES
MAX_LEN = 36
CREDITS = 8
MAX_BACKLOG = 15
MAX_OCCUPANCY = 8
MAX_UNANSWERED = 15
DEFICIT_BITS = 12
PREFERRED_ABOVE = 64
USED_WORDS = 2 * NUM_PORTS * NUM_CLASSES

# ERRORS REGISTER BITS
ERR_BACKLOG = 0
ERR_OCCUPANCY = 1
ERR_CREDIT = 2
ERR_ANSWER = 3
ERR_RANGE = 4


def quantum(weight):
    return (weight + 1) * 64


def saturate(value, bits):
    half = 1 << (bits - 1)
    return max(-half, min(half - 1, value))


# Any rule set other than SPEC is wrong on purpose, so that a test can show it fails there.
@dataclass(frozen=True)
class Rules:
    preference: bool = True
    boundary_cap: bool = True
    charge_longest: bool = True  # charge MAX_LEN while a grant is unanswered
    pick_at_boundary: bool = True  # the boundary's own cycle can grant
    credits: int = CREDITS


SPEC = Rules()


@dataclass
class Grant:
    flow: int
    length: int


# SCHEDULER

class Scheduler:
    def __init__(self, kind, rules=SPEC):
        assert kind in ("input", "output")
        self.kind = kind
        self.rules = rules
        self.reset()

    def reset(self):
        self.deficit = [0] * NUM_FLOWS
        self.weight = [0] * NUM_FLOWS
        self.shadow = [0] * NUM_FLOWS
        self.head = [0] * NUM_FLOWS
        self.backlog = [0] * NUM_FLOWS  # occupancy for an output scheduler
        self.credit = [self.rules.credits] * NUM_FLOWS
        self.unanswered = [0] * NUM_FLOWS
        self.last = NUM_FLOWS - 1
        self.boundary = False

    @property
    def occupancy(self):
        return self.backlog

    def ready(self):
        if self.kind == "input":
            return [b > 0 and c > 0 for b, c in zip(self.backlog, self.credit)]
        return [b > 0 for b in self.backlog]

    def charge(self, flow):
        head = self.head[flow]
        known = self.unanswered[flow] == 0 or not self.rules.charge_longest
        if known and 1 <= head <= MAX_LEN:
            return head
        return MAX_LEN

    def replenish(self):
        cap = self.rules.boundary_cap
        result = []
        for deficit, weight in zip(self.deficit, self.weight):
            topped = deficit + quantum(weight)
            if cap:
                topped = min(topped, quantum(weight))
            result.append(saturate(topped, DEFICIT_BITS))
        return result

    def pick(self, ready, deficit):
        eligible = [f for f in range(NUM_FLOWS) if ready[f] and deficit[f] > 0]
        if not eligible:
            return None
        if self.rules.preference:
            preferred = [f for f in eligible if deficit[f] > PREFERRED_ABOVE]
            if preferred:
                eligible = preferred
        start = self.last + 1
        return min(eligible, key=lambda f: (f - start) % NUM_FLOWS)

    def step(self, arrival=None, answer=None, credits=(), hold=False):
        """One cycle. arrival is (flow, count, length), answer is (flow, fix, length),
        credits lists the flows that get a credit back. Returns (grant, errors)."""
        ready = self.ready()
        deficit = self.deficit
        errors = 0
        grant = None

        # round boundary and pick
        self.boundary = False
        if not hold:
            if not any(r and d > 0 for r, d in zip(ready, deficit)) and any(ready):
                self.boundary = True
                deficit = self.replenish()
            if self.rules.pick_at_boundary or not self.boundary:
                flow = self.pick(ready, deficit)
                if flow is not None:
                    grant = Grant(flow, self.charge(flow))

        # collect changes against the state at the start of the cycle
        deficit_change = {}
        backlog_change = {}
        credit_change = {}
        unanswered_change = {}
        new_head = {}

        def add(table, flow, amount):
            table[flow] = table.get(flow, 0) + amount

        if grant:
            add(deficit_change, grant.flow, -grant.length)
            add(backlog_change, grant.flow, -1)
            if self.kind == "input":
                add(credit_change, grant.flow, -1)
            add(unanswered_change, grant.flow, 1)

        if answer is not None:
            flow, fix, length = answer
            if flow >= NUM_FLOWS:
                errors |= 1 << ERR_RANGE
            elif self.unanswered[flow] == 0:
                errors |= 1 << ERR_ANSWER
            else:
                add(deficit_change, flow, -fix)
                add(unanswered_change, flow, -1)
                new_head[flow] = length

        if arrival is not None:
            flow, count, length = arrival
            if flow >= NUM_FLOWS:
                errors |= 1 << ERR_RANGE
            else:
                add(backlog_change, flow, count)
                new_head.setdefault(flow, length)

        if self.kind == "input":
            for flow in credits:
                add(credit_change, flow, 1)

        # apply together
        if deficit is not self.deficit:
            self.deficit = list(deficit)
        for flow, amount in deficit_change.items():
            self.deficit[flow] = saturate(self.deficit[flow] + amount, DEFICIT_BITS)

        limit = MAX_BACKLOG if self.kind == "input" else MAX_OCCUPANCY
        for flow, amount in backlog_change.items():
            value = self.backlog[flow] + amount
            if value > limit:
                errors |= 1 << (ERR_BACKLOG if self.kind == "input" else ERR_OCCUPANCY)
                value = limit
            self.backlog[flow] = value

        for flow, amount in credit_change.items():
            value = self.credit[flow] + amount
            if value > self.rules.credits:
                errors |= 1 << ERR_CREDIT
                value = self.rules.credits
            self.credit[flow] = value

        for flow, amount in unanswered_change.items():
            self.unanswered[flow] = max(0, min(MAX_UNANSWERED, self.unanswered[flow] + amount))

        for flow, length in new_head.items():
            self.head[flow] = length

        if grant:
            self.last = grant.flow
        return grant, errors

    def load_word(self, offset, data):
        for k in range(16):
            flow = 16 * offset + k
            if flow < NUM_FLOWS:
                self.shadow[flow] = (data >> (4 * k)) & 0xF

    def swap(self):
        self.weight = list(self.shadow)


# TILE PINS

@dataclass
class LinkIn:
    valid: int = 0
    arrival: int = 0
    arrival_flow: int = 0
    arrival_count: int = 0
    arrival_length: int = 0
    answer: int = 0
    answer_flow: int = 0
    answer_fix: int = 0
    answer_length: int = 0

    def arrival_part(self):
        if self.valid and self.arrival:
            return (self.arrival_flow, self.arrival_count, self.arrival_length)
        return None

    def answer_part(self):
        if self.valid and self.answer:
            return (self.answer_flow, self.answer_fix, self.answer_length)
        return None


@dataclass
class Lane:
    valid: int = 0
    input: int = 0
    klass: int = 0


@dataclass
class TilePins:
    core_reset: int = 0
    tile_id: int = 0
    request: list = field(default_factory=lambda: [LinkIn(), LinkIn()])
    status: list = field(default_factory=lambda: [LinkIn(), LinkIn()])
    gnt_hold: list = field(default_factory=lambda: [0, 0])
    deq_hold: list = field(default_factory=lambda: [0, 0])
    lanes: list = field(default_factory=lambda: [Lane() for _ in range(NUM_PORTS)])
    weight_valid: int = 0
    weight_index: int = 0
    weight_data: int = 0
    weight_swap: int = 0


@dataclass
class TileOut:
    gnt_valid: list = field(default_factory=lambda: [0, 0])
    gnt_flow: list = field(default_factory=lambda: [0, 0])
    gnt_len: list = field(default_factory=lambda: [0, 0])
    deq_valid: list = field(default_factory=lambda: [0, 0])
    deq_queue: list = field(default_factory=lambda: [0, 0])
    deq_len: list = field(default_factory=lambda: [0, 0])
    link_error: int = 0


# TILE

class Tile:
    def __init__(self, tile_id, rules=SPEC):
        self.tile_id = tile_id
        self.rules = rules
        self.inputs = [Scheduler("input", rules), Scheduler("input", rules)]
        self.outputs = [Scheduler("output", rules), Scheduler("output", rules)]
        self.registered = TilePins(tile_id=tile_id)
        self.out = TileOut()

    def reset(self):
        for scheduler in self.inputs + self.outputs:
            scheduler.reset()
        self.out = TileOut()

    def step(self, pins):
        """One cycle with these values on the input pins. Returns the output pins of the cycle."""
        visible = self.out
        held = self.registered
        self.registered = pins

        if held.core_reset:
            self.reset()
            return visible

        out = TileOut()
        errors = 0
        base = 2 * self.tile_id

        # credit filter
        credits = [[], []]
        for output, lane in enumerate(held.lanes):
            if lane.valid and base <= lane.input <= base + 1 and lane.klass < NUM_CLASSES:
                credits[lane.input - base].append(output * NUM_CLASSES + lane.klass)

        # schedulers
        for k in range(2):
            request = held.request[k]
            grant, found = self.inputs[k].step(
                request.arrival_part(), request.answer_part(), credits[k], bool(held.gnt_hold[k]))
            errors |= found
            if grant:
                out.gnt_valid[k] = 1
                out.gnt_flow[k] = grant.flow
                out.gnt_len[k] = grant.length

            status = held.status[k]
            dequeue, found = self.outputs[k].step(
                status.arrival_part(), status.answer_part(), (), bool(held.deq_hold[k]))
            errors |= found
            if dequeue:
                out.deq_valid[k] = 1
                out.deq_queue[k] = dequeue.flow
                out.deq_len[k] = dequeue.length

        # weight loader, swap takes the shadow as it was at the start of the cycle
        if held.weight_swap:
            for scheduler in self.inputs + self.outputs:
                scheduler.swap()
        if held.weight_valid:
            for k in range(2):
                port = base + k
                offset = held.weight_index - NUM_CLASSES * port
                if 0 <= offset < NUM_CLASSES:
                    self.inputs[k].load_word(offset, held.weight_data)
                offset = held.weight_index - (NUM_PORTS * NUM_CLASSES + NUM_CLASSES * port)
                if 0 <= offset < NUM_CLASSES:
                    self.outputs[k].load_word(offset, held.weight_data)

        out.link_error = errors
        self.out = out
        return visible


# LINK PARTNERS

class Partner:
    """Far end of one request or status link: it announces packets, takes grants or
    dequeues, and answers each one in order after a delay."""

    limit = MAX_BACKLOG

    def __init__(self, rng=None, answer_delay=(1, 1)):
        self.rng = rng or random.Random(0)
        self.answer_delay = answer_delay
        self.reset()

    def reset(self):
        self.packets = [deque() for _ in range(NUM_FLOWS)]  # lengths, head first
        self.unannounced = [0] * NUM_FLOWS
        self.pending = deque()  # (due, flow, fix, length) in grant order

    def add(self, flow, length):
        self.packets[flow].append(length)
        self.unannounced[flow] += 1

    def announced(self, flow):
        return len(self.packets[flow]) - self.unannounced[flow]

    def head(self, flow):
        return self.packets[flow][0] if self.packets[flow] else 0

    def serve(self, cycle, flow, charged):
        assert self.announced(flow) > 0, "grant of a flow with nothing announced"
        length = self.packets[flow].popleft()
        due = cycle + self.rng.randint(*self.answer_delay)
        self.pending.append((due, flow, length - charged, length))

    def transfer(self, cycle):
        """Parts offered in this cycle: (arrival, answer, sent), sent being (flow, length)
        of the packet that the answer names."""
        answer = None
        sent = None
        if self.pending and self.pending[0][0] <= cycle:
            _, flow, fix, length = self.pending.popleft()
            answer = (flow, fix, self.head(flow))
            sent = (flow, length)

        arrival = None
        waiting = [f for f in range(NUM_FLOWS)
                   if self.unannounced[f] and self.announced(f) < self.limit]
        if waiting:
            flow = self.rng.choice(waiting)
            count = min(self.unannounced[flow], self.limit - self.announced(flow))
            self.unannounced[flow] -= count
            arrival = (flow, count, self.head(flow))
        return arrival, answer, sent


class TrafficManager(Partner):
    limit = MAX_BACKLOG


class Crossbar(Partner):
    """One egress port's crosspoint queues, queue = input * NUM_CLASSES + class."""

    limit = MAX_OCCUPANCY

    def add(self, flow, length):
        assert len(self.packets[flow]) < MAX_OCCUPANCY, "crosspoint queue overflow"
        super().add(flow, length)


# PLANE

class Plane:
    """Every tile with its strips, traffic managers, crossbar and weight bus. Strip
    registers add one cycle each way between a port and the tile pins."""

    def __init__(self, rules=SPEC, seed=1, tm_answer_delay=(1, 4), xb_answer_delay=(1, 4),
                 grant_ready=1.0, dequeue_ready=1.0, buffer_depth=6):
        self.rng = random.Random(seed)
        self.rules = rules
        self.tiles = [Tile(t, rules) for t in range(NUM_TILES)]
        self.managers = [TrafficManager(random.Random(self.rng.random()), tm_answer_delay)
                         for _ in range(NUM_PORTS)]
        self.crossbars = [Crossbar(random.Random(self.rng.random()), xb_answer_delay)
                          for _ in range(NUM_PORTS)]
        self.grant_ready = grant_ready
        self.dequeue_ready = dequeue_ready
        self.buffer_depth = buffer_depth
        self.sources = []  # callables (plane, cycle) adding packets to the managers
        self.forced_holds = []  # (kind, port, first, last) at the tile pins
        self.reset_windows = []  # (first, last) cycles of core_reset at the tile pins
        self.weight_words = {}  # cycle -> (index, data)
        self.swaps = set()
        self.cycle = 0
        self.pins = None
        self.grant_log = []  # (cycle, port, flow, length) at the west ports
        self.dequeue_log = []
        self.request_log = []
        self.credit_log = []
        self.reset_strips()

    def reset_strips(self):
        self.request_register = [LinkIn() for _ in range(NUM_PORTS)]
        self.status_register = [LinkIn() for _ in range(NUM_PORTS)]
        self.credit_register = [Lane() for _ in range(NUM_PORTS)]
        self.grant_buffer = [deque() for _ in range(NUM_PORTS)]
        self.dequeue_buffer = [deque() for _ in range(NUM_PORTS)]
        self.grant_hold = [0] * NUM_PORTS
        self.dequeue_hold = [0] * NUM_PORTS

    def commit(self, first, table):
        for word in range(USED_WORDS):
            self.weight_words[first + word] = (word, table[word])
        self.swaps.add(first + USED_WORDS)

    def in_reset(self, cycle, margin=0):
        return any(a <= cycle <= b + margin for a, b in self.reset_windows)

    def forced(self, kind, port, cycle):
        return any(k == kind and p == port and a <= cycle <= b
                   for k, p, a, b in self.forced_holds)

    def tile_pins(self, t, cycle):
        pins = TilePins(tile_id=t)
        pins.core_reset = int(self.in_reset(cycle))
        for k in range(2):
            port = 2 * t + k
            pins.request[k] = self.request_register[port]
            pins.status[k] = self.status_register[port]
            pins.gnt_hold[k] = int(self.grant_hold[port] or self.forced("gnt", port, cycle))
            pins.deq_hold[k] = int(self.dequeue_hold[port] or self.forced("deq", port, cycle))
        pins.lanes = list(self.credit_register)
        if cycle in self.weight_words:
            pins.weight_valid = 1
            pins.weight_index, pins.weight_data = self.weight_words[cycle]
        pins.weight_swap = int(cycle in self.swaps)
        return pins

    def step(self, inject=None):
        """One cycle. inject(plane, tile_id, pins) may change a tile's pins first."""
        cycle = self.cycle
        self.pins = [self.tile_pins(t, cycle) for t in range(NUM_TILES)]
        if inject:
            for t in range(NUM_TILES):
                inject(self, t, self.pins[t])
        outs = [tile.step(pins) for tile, pins in zip(self.tiles, self.pins)]
        self.outs = outs

        # core reset is a plane reset, partners and strips stay quiet a little after it
        quiet = self.in_reset(cycle, margin=2)
        if quiet:
            if self.in_reset(cycle) and not self.in_reset(cycle - 1):
                for partner in self.managers + self.crossbars:
                    partner.reset()
            self.reset_strips()
            self.cycle += 1
            return outs

        for source in self.sources:
            source(self, cycle)

        lanes = [Lane() for _ in range(NUM_PORTS)]
        for port in range(NUM_PORTS):
            t, k = divmod(port, 2)
            out = outs[t]

            # west strip
            buffer = self.grant_buffer[port]
            manager = self.managers[port]
            if buffer and self.rng.random() < self.grant_ready:
                flow, length = buffer.popleft()
                manager.serve(cycle, flow, length)
                self.grant_log.append((cycle, port, flow, length))
            if out.gnt_valid[k]:
                buffer.append((out.gnt_flow[k], out.gnt_len[k]))
            assert len(buffer) <= self.buffer_depth, "grant buffer overflow"
            self.grant_hold[port] = int(len(buffer) >= self.buffer_depth - 2)

            arrival, answer, sent = manager.transfer(cycle)
            self.request_register[port] = self.link_in(arrival, answer)
            if arrival or answer:
                self.request_log.append((cycle, port, arrival, answer))
            if sent:
                flow, length = sent
                output, klass = divmod(flow, NUM_CLASSES)
                self.crossbars[output].add(port * NUM_CLASSES + klass, length)

        for port in range(NUM_PORTS):
            t, k = divmod(port, 2)
            out = outs[t]

            # east strip
            buffer = self.dequeue_buffer[port]
            crossbar = self.crossbars[port]
            if buffer and self.rng.random() < self.dequeue_ready:
                queue, length = buffer.popleft()
                crossbar.serve(cycle, queue, length)
                source, klass = divmod(queue, NUM_CLASSES)
                lanes[port] = Lane(1, source, klass)
                self.dequeue_log.append((cycle, port, queue, length))
            if out.deq_valid[k]:
                buffer.append((out.deq_queue[k], out.deq_len[k]))
            assert len(buffer) <= self.buffer_depth, "dequeue buffer overflow"
            self.dequeue_hold[port] = int(len(buffer) >= self.buffer_depth - 2)

            arrival, answer, _ = crossbar.transfer(cycle)
            self.status_register[port] = self.link_in(arrival, answer)

        self.credit_register = lanes
        self.cycle += 1
        return outs

    @staticmethod
    def link_in(arrival, answer):
        part = LinkIn()
        if arrival:
            part.valid = 1
            part.arrival = 1
            part.arrival_flow, part.arrival_count, part.arrival_length = arrival
        if answer:
            part.valid = 1
            part.answer = 1
            part.answer_flow, part.answer_fix, part.answer_length = answer
        return part


def random_source(ports, flows, load, lengths, depth=24):
    """A source that adds a packet to a random flow of each port with probability load."""
    def source(plane, cycle):
        for port in ports:
            if plane.rng.random() < load:
                flow = plane.rng.choice(flows[port])
                manager = plane.managers[port]
                if len(manager.packets[flow]) < depth:
                    manager.add(flow, plane.rng.choice(lengths))
    return source
