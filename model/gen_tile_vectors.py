import argparse
import random
from pathlib import Path

from fsched_model import (
    CREDITS, MAX_BACKLOG, MAX_LEN, MAX_OCCUPANCY, NUM_CLASSES, NUM_FLOWS, NUM_PORTS,
    Lane, Plane, random_source)

# Vectors of another class count go to a folder of their own, and the command in each file names the count.
DEFAULT_OUT = "tests/cases" if NUM_CLASSES == 2 else f"tests/cases/c{NUM_CLASSES}"


def command(directory):
    prefix = "" if NUM_CLASSES == 2 else f"FSCHED_NUM_CLASSES={NUM_CLASSES} "
    return f"{prefix}python3 model/gen_tile_vectors.py --out {directory}"

LINK_FIELDS = [
    ("valid", 1, "valid"),
    ("arr", 1, "arrival"),
    ("arr_flow", 6, "arrival_flow"),
    ("arr_count", 4, "arrival_count"),
    ("arr_len", 6, "arrival_length"),
    ("ans", 1, "answer"),
    ("ans_flow", 6, "answer_flow"),
    ("ans_fix", 7, "answer_fix"),
    ("ans_len", 6, "answer_length"),
]

INPUT_FIELDS = (
    [("core_reset", 1), ("tile_id", 3)]
    + [("req_" + name, 2 * width) for name, width, _ in LINK_FIELDS]
    + [("gnt_hold", 2)]
    + [("st_" + name.replace("flow", "queue"), 2 * width) for name, width, _ in LINK_FIELDS]
    + [("deq_hold", 2), ("credit_valid", 16), ("credit_input", 64), ("credit_class", 32),
       ("weight_valid", 1), ("weight_index", 7), ("weight_data", 64), ("weight_swap", 1)]
)

OUTPUT_FIELDS = [
    ("check", 1), ("gnt_valid", 2), ("gnt_flow", 12), ("gnt_len", 12),
    ("deq_valid", 2), ("deq_queue", 12), ("deq_len", 12), ("link_error", 5),
]


# PACKING

def link_values(links):
    """Bus values of two LinkIn ports, port k at bits [k*W +: W]."""
    values = {}
    for name, width, attribute in LINK_FIELDS:
        value = 0
        for k, link in enumerate(links):
            value |= (getattr(link, attribute) & ((1 << width) - 1)) << (k * width)
        values[name] = value
    return values


def input_values(pins):
    values = {"core_reset": pins.core_reset, "tile_id": pins.tile_id}
    for name, value in link_values(pins.request).items():
        values["req_" + name] = value
    for name, value in link_values(pins.status).items():
        values["st_" + name.replace("flow", "queue")] = value
    values["gnt_hold"] = pins.gnt_hold[0] | pins.gnt_hold[1] << 1
    values["deq_hold"] = pins.deq_hold[0] | pins.deq_hold[1] << 1
    valid = inputs = classes = 0
    for lane_index, lane in enumerate(pins.lanes):
        valid |= lane.valid << lane_index
        inputs |= (lane.input & 0xF) << (4 * lane_index)
        classes |= (lane.klass & 0x3) << (2 * lane_index)
    values.update(credit_valid=valid, credit_input=inputs, credit_class=classes)
    values.update(weight_valid=pins.weight_valid, weight_index=pins.weight_index,
                  weight_data=pins.weight_data, weight_swap=pins.weight_swap)
    return values


def output_values(out, check):
    values = {"check": check, "link_error": out.link_error}
    for name in ("gnt_valid", "gnt_flow", "gnt_len", "deq_valid", "deq_queue", "deq_len"):
        width = 1 if name.endswith("valid") else 6
        port = getattr(out, name)
        values[name] = port[0] | port[1] << width
    return values


def format_line(values, fields):
    return " ".join(f"{values[name]:0{(width + 3) // 4}x}" for name, width in fields)


# STIMULUS

class Case:
    def __init__(self, name, tile_id, seed, cycles=2000, load=0.35, flows_per_port=10,
                 grant_ready=0.85, dequeue_ready=0.8, reset_at=1100, commits=(300,),
                 forced_holds=0, errors=False):
        self.name = name
        self.tile_id = tile_id
        self.seed = seed
        self.cycles = cycles
        self.load = load
        self.flows_per_port = flows_per_port
        self.grant_ready = grant_ready
        self.dequeue_ready = dequeue_ready
        self.reset_at = reset_at
        self.commits = commits
        self.forced_holds = forced_holds
        self.errors = errors


CASES = [
    Case("tile_0_traffic", 0, seed=11, commits=(300, 1300)),
    Case("tile_5_traffic", 5, seed=12, load=0.5, flows_per_port=6, grant_ready=0.7,
         dequeue_ready=0.6, reset_at=900, commits=(200, 1300)),
    Case("tile_0_holds", 0, seed=13, load=0.6, flows_per_port=4, grant_ready=0.6,
         dequeue_ready=0.5, reset_at=1500, commits=(100, 700), forced_holds=12),
    Case("tile_5_errors", 5, seed=14, load=0.6, flows_per_port=5, reset_at=1300,
         commits=(250, 1450), forced_holds=24, errors=True),
]

RESET_LENGTH = 16
FIRST_RESET = (0, 19)


def build_plane(case):
    rng = random.Random(case.seed)
    plane = Plane(seed=case.seed, tm_answer_delay=(1, 7), xb_answer_delay=(1, 7),
                  grant_ready=case.grant_ready, dequeue_ready=case.dequeue_ready)
    plane.reset_windows = [FIRST_RESET, (case.reset_at, case.reset_at + RESET_LENGTH - 1)]

    # traffic from every input, the recorded tile's outputs get a share of it
    local = [2 * case.tile_id, 2 * case.tile_id + 1]
    flows = {}
    for port in range(NUM_PORTS):
        choice = rng.sample(range(NUM_FLOWS), case.flows_per_port)
        output = rng.choice(local)
        choice[0] = output * NUM_CLASSES + rng.randrange(NUM_CLASSES)
        flows[port] = choice
    lengths = [1, 1, 2, 3, 8, 17, 30, 35, 36, 36]
    plane.sources.append(random_source(range(NUM_PORTS), flows, case.load, lengths))

    for first in case.commits:
        table = [sum(rng.randrange(16) << (4 * k) for k in range(16)) for _ in range(128)]
        plane.commit(first, table)

    # forced holds on the recorded tile, kept clear of the resets
    for _ in range(case.forced_holds):
        kind = rng.choice(["gnt", "deq"])
        port = rng.choice(local)
        while True:
            first = rng.randrange(40, case.cycles - 80)
            last = first + rng.randint(8, 60)
            if all(last < a - 4 or first > b + 4 for a, b in plane.reset_windows):
                break
        plane.forced_holds.append((kind, port, first, last))
    return plane


class Recorder:
    """Adds junk to idle fields and, in the error case, parts that break the link rules
    while the partners' view of every flow stays true."""

    def __init__(self, case):
        self.case = case
        self.rng = random.Random(case.seed + 1000)
        self.previous = None
        self.injected = 0

    def __call__(self, plane, tile_id, pins):
        if tile_id != self.case.tile_id:
            return
        cycle = plane.cycle
        if not plane.in_reset(cycle, margin=2):
            if self.case.errors:
                self.break_rules(plane, pins)
            self.junk(pins)
        self.previous = pins

    def junk(self, pins):
        rng = self.rng
        for link in pins.request + pins.status:
            if not link.valid and rng.random() < 0.3:
                link.arrival = rng.getrandbits(1)
                link.answer = rng.getrandbits(1)
            if not (link.valid and link.arrival):
                link.arrival_flow = rng.getrandbits(6)
                link.arrival_count = rng.getrandbits(4)
                link.arrival_length = rng.getrandbits(6)
            if not (link.valid and link.answer):
                link.answer_flow = rng.getrandbits(6)
                link.answer_fix = rng.randrange(-64, 64)
                link.answer_length = rng.getrandbits(6)
        for index, lane in enumerate(pins.lanes):
            if not lane.valid:
                klass = rng.getrandbits(2)
                valid = int(klass >= NUM_CLASSES and rng.random() < 0.05)
                pins.lanes[index] = Lane(valid, rng.getrandbits(4), klass)
        if not pins.weight_valid:
            pins.weight_index = rng.getrandbits(7)
            pins.weight_data = rng.getrandbits(64)

    def break_rules(self, plane, pins):
        rng = self.rng
        tile = plane.tiles[self.case.tile_id]
        previous = self.previous
        # refunds beyond the packet's length drive request port 0 toward the top of the deficit range
        request = pins.request[0]
        if request.valid and request.answer and request.answer_flow < NUM_FLOWS:
            request.answer_fix = -64
            self.injected += 1

        for k in range(2):
            if rng.random() > 0.1:
                continue
            request = pins.request[k]
            status = pins.status[k]
            gnt_held = previous.gnt_hold[k] and pins.gnt_hold[k]
            deq_held = previous.deq_hold[k] and pins.deq_hold[k]
            choice = rng.choice([0, 1, 1, 2, 2, 3, 3, 3, 4, 4, 4])

            # flow or queue out of range
            if choice == 0:
                link = rng.choice([request, status])
                if not link.answer:
                    link.valid = link.answer = 1
                    link.answer_flow = rng.randrange(NUM_FLOWS, 64)
                    link.answer_fix = rng.randrange(-64, 64)
                    link.answer_length = rng.randrange(64)
                    self.injected += 1
                elif not link.arrival:
                    link.valid = link.arrival = 1
                    link.arrival_flow = rng.randrange(NUM_FLOWS, 64)
                    link.arrival_count = rng.randrange(16)
                    link.arrival_length = rng.randrange(64)
                    self.injected += 1

            # answer with no grant unanswered
            elif choice == 1:
                for held, scheduler, link in ((previous.gnt_hold[k], tile.inputs[k], request),
                                              (previous.deq_hold[k], tile.outputs[k], status)):
                    idle = [f for f in range(NUM_FLOWS) if scheduler.unanswered[f] == 0
                            and (held or scheduler.backlog[f] == 0)]
                    if idle and not link.answer:
                        link.valid = link.answer = 1
                        link.answer_flow = rng.choice(idle)
                        link.answer_fix = rng.randrange(-64, 64)
                        link.answer_length = rng.randrange(1, MAX_LEN + 1)
                        self.injected += 1
                        break

            # credit over eight on a free lane
            elif choice == 2 and gnt_held:
                scheduler = tile.inputs[k]
                full = [f for f in range(NUM_FLOWS) if scheduler.credit[f] == CREDITS
                        and not pins.lanes[f // NUM_CLASSES].valid]
                if full:
                    flow = rng.choice(full)
                    pins.lanes[flow // NUM_CLASSES] = Lane(
                        1, 2 * self.case.tile_id + k, flow % NUM_CLASSES)
                    self.injected += 1

            # backlog over 15 or occupancy over 8, head unchanged
            elif choice in (3, 4):
                held, scheduler, link, old, limit = (
                    (gnt_held, tile.inputs[k], request, previous.request[k], MAX_BACKLOG)
                    if choice == 3 else
                    (deq_held, tile.outputs[k], status, previous.status[k], MAX_OCCUPANCY))
                answered = {part.answer_flow for part in (old, link) if part.valid and part.answer}
                full = [f for f in range(NUM_FLOWS)
                        if scheduler.backlog[f] == limit and f not in answered]
                if held and full and not link.arrival:
                    flow = rng.choice(full)
                    link.valid = link.arrival = 1
                    link.arrival_flow = flow
                    link.arrival_count = rng.randint(1, 15)
                    link.arrival_length = scheduler.head[flow]
                    self.injected += 1


def generate(case, directory):
    plane = build_plane(case)
    recorder = Recorder(case)
    first_check = FIRST_RESET[1] + 1
    lines = []
    counts = {"grants": 0, "dequeues": 0, "errors": 0}
    for cycle in range(case.cycles):
        outs = plane.step(recorder)
        pins = plane.pins[case.tile_id]
        out = outs[case.tile_id]
        check = int(cycle >= first_check)
        if check:
            counts["grants"] += sum(out.gnt_valid)
            counts["dequeues"] += sum(out.deq_valid)
            counts["errors"] += int(out.link_error != 0)
        lines.append(format_line(input_values(pins), INPUT_FIELDS) + "  "
                     + format_line(output_values(out, check), OUTPUT_FIELDS))

    path = Path(directory) / f"{case.name}.vec"
    header = [
        f"// generated by {command(directory)}",
        "// cycle count and class count, then one line a cycle, inputs and expected outputs:",
        "// " + " ".join(name for name, _ in INPUT_FIELDS + OUTPUT_FIELDS),
        f"// tile {case.tile_id}, seed {case.seed}, {counts['grants']} grants, "
        f"{counts['dequeues']} dequeues, {counts['errors']} cycles with link_error",
        f"{case.cycles:08x} {NUM_CLASSES:x}",
    ]
    path.write_text("\n".join(header + lines) + "\n")
    return path, counts, recorder.injected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--case", action="append", help="name of a case, default all")
    arguments = parser.parse_args()
    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    for case in CASES:
        if arguments.case and case.name not in arguments.case:
            continue
        path, counts, injected = generate(case, arguments.out)
        print(f"{path}: {case.cycles} cycles, {counts['grants']} grants, "
              f"{counts['dequeues']} dequeues, {counts['errors']} error pulses "
              f"from {injected} broken parts")


if __name__ == "__main__":
    main()
