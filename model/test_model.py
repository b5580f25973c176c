import dataclasses
import random
from collections import defaultdict

import pytest

from fsched_model import (
    CREDITS, ERR_ANSWER, ERR_BACKLOG, ERR_CREDIT, ERR_OCCUPANCY, ERR_RANGE, MAX_LEN,
    NUM_CLASSES, NUM_FLOWS, SPEC, Lane, LinkIn, Plane, Scheduler, Tile, TilePins,
    TrafficManager, quantum, random_source)

LOW_BOUND = -35
HIGH_BOUND = 1304


class Loop:
    """One input scheduler, its traffic manager and the credit loop, with the port
    latencies of the specification: a pick reaches the manager two cycles later, a part
    sent in cycle x is applied at the end of x + 2, and the credit of a packet sent in
    cycle x is usable by the pick in x + 8."""

    def __init__(self, rules=SPEC, answer_delay=(2, 2), seed=0):
        self.scheduler = Scheduler("input", rules)
        self.manager = TrafficManager(random.Random(seed), answer_delay)
        self.parts = {}
        self.seen = {}
        self.credits = defaultdict(list)
        self.cycle = 0

    def step(self, hold=False):
        n = self.cycle
        arrival, answer = self.parts.pop(n, (None, None))
        grant, errors = self.scheduler.step(arrival, answer, self.credits.pop(n, ()), hold)
        assert errors == 0, f"cycle {n}: link error {errors:#x}"
        if grant:
            self.seen[n + 2] = (grant.flow, grant.length)
        if n in self.seen:
            self.manager.serve(n, *self.seen.pop(n))
        arrival, answer, sent = self.manager.transfer(n)
        self.parts[n + 2] = (arrival, answer)
        if sent:
            self.credits[n + 7].append(sent[0])
        self.cycle += 1
        return grant


def with_rules(**changes):
    return dataclasses.replace(SPEC, **changes)


# RANDOM TRAFFIC

def run_random(rules, cycles, seed, check):
    rng = random.Random(seed)
    loop = Loop(rules, (1, 8), seed)
    scheduler = loop.scheduler
    scheduler.weight = [rng.choice([0, 0, 1, 3, 7, 15, 15]) for _ in range(NUM_FLOWS)]
    lengths = [1, 1, 2, 5, 17, 30, 35, 36, 36]
    active = []
    for n in range(cycles):
        if n % 300 == 0:
            active = rng.sample(range(NUM_FLOWS), rng.randint(1, 20))
        for flow in active:
            if rng.random() < 0.08 and len(loop.manager.packets[flow]) < 20:
                loop.manager.add(flow, rng.choice(lengths))
        hold = rng.random() < 0.1
        ready = any(scheduler.ready())
        grant = loop.step(hold)
        check(n, scheduler, hold, ready, grant)


def check_bounds(rules, cycles=20000, seed=3):
    extremes = [0, 0]

    def check(n, scheduler, hold, ready, grant):
        low = min(scheduler.deficit)
        high = max(scheduler.deficit)
        assert LOW_BOUND <= low and high <= HIGH_BOUND, f"cycle {n}: deficit {low} to {high}"
        extremes[0] = min(extremes[0], low)
        extremes[1] = max(extremes[1], high)

    run_random(rules, cycles, seed, check)
    return extremes


def check_plane_bounds(rules, cycles=3000, seed=5):
    plane = busy_plane(rules, seed)
    for n in range(cycles):
        plane.step()
        for tile in plane.tiles:
            for scheduler in tile.inputs + tile.outputs:
                low = min(scheduler.deficit)
                high = max(scheduler.deficit)
                assert LOW_BOUND <= low and high <= HIGH_BOUND, f"cycle {n}: deficit {low} to {high}"


def busy_plane(rules, seed):
    rng = random.Random(seed)
    plane = Plane(rules, seed, tm_answer_delay=(1, 6), xb_answer_delay=(1, 6),
                  grant_ready=0.9, dequeue_ready=0.8)
    plane.reset_windows.append((0, 19))
    flows = {port: rng.sample(range(NUM_FLOWS), 10) for port in range(16)}
    plane.sources.append(random_source(range(16), flows, 0.3, [1, 2, 20, 36, 36]))
    table = [rng.getrandbits(64) for _ in range(96)]
    plane.commit(40, table)
    return plane


def check_no_lost_cycle(rules, cycles=20000, seed=4):
    def check(n, scheduler, hold, ready, grant):
        if ready and not hold:
            assert grant is not None, f"cycle {n}: a flow was ready and nothing was granted"

    run_random(rules, cycles, seed, check)


def test_bounds():
    low, high = check_bounds(SPEC)
    assert low < -20 and high > 1024


def test_bounds_in_plane():
    check_plane_bounds(SPEC)


def test_bounds_fail_without_cap():
    with pytest.raises(AssertionError, match="deficit"):
        check_bounds(with_rules(boundary_cap=False))


def test_bounds_fail_on_stale_charge():
    with pytest.raises(AssertionError, match="deficit"):
        check_bounds(with_rules(charge_longest=False))


def test_boundary_costs_no_cycle():
    check_no_lost_cycle(SPEC)


def test_boundary_costs_no_cycle_fails_on_late_pick():
    with pytest.raises(AssertionError, match="nothing was granted"):
        check_no_lost_cycle(with_rules(pick_at_boundary=False))


# WEIGHT SHARES

def heavy_share(rules, cycles=40000, answer_delay=2):
    """One weight-15 flow among weight-0 flows, all backlogged with one-unit packets.
    Returns the heavy flow's grants over the mean of a light flow's."""
    loop = Loop(rules, (answer_delay, answer_delay))
    loop.scheduler.weight[0] = 15
    counts = [0] * NUM_FLOWS
    for n in range(cycles):
        for flow in range(NUM_FLOWS):
            while len(loop.manager.packets[flow]) < 16:
                loop.manager.add(flow, 1)
        grant = loop.step()
        if grant and n >= cycles // 5:
            counts[grant.flow] += 1
    return counts[0] / (sum(counts[1:]) / (NUM_FLOWS - 1))


def test_heavy_share_follows_quanta():
    assert 15.0 < heavy_share(SPEC) < 17.0


def test_heavy_share_without_preference():
    assert 1.0 < heavy_share(with_rules(preference=False)) < 1.25


# LATE CORRECTIONS

def late_correction(rules):
    """Returns the lowest deficit and the cycles from the request to the first pick."""
    loop = Loop(rules, (20, 20))
    scheduler = loop.scheduler
    flow = 5
    for length in [1] + [MAX_LEN] * 7:
        loop.manager.add(flow, length)

    grants = 0
    lowest = 0
    for _ in range(150):
        if loop.step():
            grants += 1
            assert scheduler.unanswered[flow] == grants, "answered before the last grant"
        lowest = min(lowest, scheduler.deficit[flow])
    assert grants == CREDITS
    assert scheduler.unanswered[flow] == 0 and scheduler.credit[flow] == CREDITS

    # a part sent in cycle start is first seen by the pick in start + 3
    start = loop.cycle
    loop.manager.add(flow, 1)
    while not loop.step():
        assert loop.cycle < start + 20
    return lowest, loop.cycle - 1 - start


def test_late_correction_debt():
    lowest, latency = late_correction(SPEC)
    assert lowest >= LOW_BOUND and latency == 3


def test_late_correction_debt_costs_cycles_on_stale_charge():
    lowest, latency = late_correction(with_rules(charge_longest=False))
    assert lowest < LOW_BOUND and latency > 3


# SINGLE FLOW RATE

def single_flow_rate(rules, answer_delay, cycles=1100):
    plane = Plane(rules, tm_answer_delay=(answer_delay, answer_delay), xb_answer_delay=(2, 2))
    plane.reset_windows.append((0, 19))
    flow = 1 * NUM_CLASSES  # input 0 to output 1, class 0

    def source(plane, cycle):
        while len(plane.managers[0].packets[flow]) < 16:
            plane.managers[0].add(flow, 4)

    plane.sources.append(source)
    for _ in range(cycles):
        plane.step()
    window = [c for c, port, f, _ in plane.grant_log if port == 0 and c >= 100]
    return len(window) / (cycles - 100)


@pytest.mark.parametrize("answer_delay", [1, 3])
def test_single_flow_rate(answer_delay):
    bound = CREDITS / (10 + answer_delay)
    assert bound - 0.01 < single_flow_rate(SPEC, answer_delay) <= bound + 0.002


def test_single_flow_rate_fails_with_extra_credit():
    bound = CREDITS / 11
    with pytest.raises(AssertionError):
        assert single_flow_rate(with_rules(credits=CREDITS + 1), 1) <= bound + 0.002


# PORT LATENCIES

def test_request_to_grant_and_credit_return():
    plane = Plane(tm_answer_delay=(1, 1), xb_answer_delay=(1, 1))
    plane.reset_windows.append((0, 19))
    flow = 2 * NUM_CLASSES + 1  # input 3 to output 2, class 1
    sent = [False]

    def source(plane, cycle):
        if cycle >= 40 and not sent[0]:
            for _ in range(CREDITS + 1):
                plane.managers[3].add(flow, 2)
            sent[0] = True

    plane.sources.append(source)
    plane.dequeue_ready = 0.0
    for _ in range(80):
        plane.step()
    request = min(c for c, port, arrival, _ in plane.request_log if port == 3)
    grants = [c for c, port, f, _ in plane.grant_log if port == 3]
    assert grants[0] - request == 5
    assert len(grants) == CREDITS

    # release one dequeue, the ninth grant uses its credit
    plane.dequeue_ready = 1.0
    while not plane.dequeue_log:
        plane.step()
    dequeue = plane.dequeue_log[0][0]
    while len([c for c, port, f, _ in plane.grant_log if port == 3]) <= CREDITS:
        plane.step()
    ninth = [c for c, port, f, _ in plane.grant_log if port == 3][CREDITS]
    assert ninth - dequeue - 2 == 3


# UPDATES IN ONE CYCLE

def input_with(flow, deficit=10, backlog=2, credit=3, unanswered=1, head=7):
    scheduler = Scheduler("input")
    scheduler.deficit[flow] = deficit
    scheduler.backlog[flow] = backlog
    scheduler.credit[flow] = credit
    scheduler.unanswered[flow] = unanswered
    scheduler.head[flow] = head
    return scheduler


def test_all_updates_together():
    scheduler = input_with(9)
    grant, errors = scheduler.step(arrival=(9, 4, 20), answer=(9, -30, 12), credits=[9])
    assert errors == 0
    assert (grant.flow, grant.length) == (9, MAX_LEN)
    assert scheduler.deficit[9] == 10 - MAX_LEN + 30
    assert scheduler.backlog[9] == 2 + 4 - 1
    assert scheduler.credit[9] == 3
    assert scheduler.unanswered[9] == 1
    assert scheduler.head[9] == 12


def test_known_head_is_charged():
    scheduler = input_with(4, unanswered=0, head=7)
    grant, _ = scheduler.step(arrival=(4, 1, 30))
    assert grant.length == 7 and scheduler.head[4] == 30


def test_boundary_replenishes_and_caps():
    scheduler = input_with(3, deficit=-20)
    scheduler.weight[3] = 1
    scheduler.weight[30] = 2
    scheduler.deficit[30] = 500
    scheduler.deficit[31] = -100
    grant, _ = scheduler.step()
    assert scheduler.boundary and grant.flow == 3
    assert scheduler.deficit[3] == -20 + quantum(1) - MAX_LEN
    assert scheduler.deficit[30] == quantum(2)
    assert scheduler.deficit[31] == -100 + quantum(0)


def test_preferred_before_round_robin():
    scheduler = Scheduler("input")
    for flow, deficit in ((2, 30), (7, 65), (20, 64)):
        scheduler.deficit[flow] = deficit
        scheduler.backlog[flow] = 1
    scheduler.last = 10
    grant, _ = scheduler.step()
    assert grant.flow == 7
    grant, _ = scheduler.step()
    assert grant.flow == 20


def test_hold_forms_no_boundary():
    scheduler = input_with(6, deficit=-5)
    grant, _ = scheduler.step(hold=True)
    assert grant is None and not scheduler.boundary and scheduler.deficit[6] == -5


def test_errors_leave_state_in_range():
    scheduler = input_with(11, backlog=14, credit=CREDITS, unanswered=0, head=9)
    scheduler.backlog[12] = 0
    _, errors = scheduler.step(arrival=(11, 3, 9), answer=(12, 5, 30), credits=[11, 12], hold=True)
    assert errors == (1 << ERR_BACKLOG) | (1 << ERR_ANSWER) | (1 << ERR_CREDIT)
    assert scheduler.backlog[11] == 15 and scheduler.credit[11] == CREDITS
    assert scheduler.head[12] == 0 and scheduler.deficit[12] == 0
    _, errors = scheduler.step(arrival=(NUM_FLOWS + 2, 1, 1), answer=(NUM_FLOWS, 0, 1), hold=True)
    assert errors == 1 << ERR_RANGE


def test_deficit_saturates():
    scheduler = input_with(2, deficit=2040, unanswered=2)
    scheduler.credit[2] = 0
    scheduler.step(answer=(2, -60, 5))
    assert scheduler.deficit[2] == 2047
    scheduler.step(answer=(2, 63, 5))
    assert scheduler.deficit[2] == 2047 - 63


def test_answer_dropped_in_cycle_of_grant():
    scheduler = input_with(8, unanswered=0, head=4)
    grant, errors = scheduler.step(answer=(8, -3, 9))
    assert grant.flow == 8 and grant.length == 4 and errors == 1 << ERR_ANSWER
    assert scheduler.unanswered[8] == 1 and scheduler.head[8] == 4 and scheduler.deficit[8] == 6


def test_overflow_counted_after_grant():
    scheduler = input_with(1, backlog=15, credit=CREDITS)
    _, errors = scheduler.step(arrival=(1, 1, 7), credits=[1])
    assert errors == 0 and scheduler.backlog[1] == 15 and scheduler.credit[1] == CREDITS


def test_occupancy_over_eight():
    scheduler = Scheduler("output")
    scheduler.backlog[5] = 7
    _, errors = scheduler.step(arrival=(5, 3, 2), hold=True)
    assert errors == 1 << ERR_OCCUPANCY and scheduler.occupancy[5] == 8


# TILE TIMING

def tile_cycle(tile, pins=None):
    return tile.step(pins or TilePins(tile_id=tile.tile_id))


def reset_tile(tile_id):
    tile = Tile(tile_id)
    tile_cycle(tile, TilePins(tile_id=tile_id, core_reset=1))
    tile_cycle(tile)
    return tile


def test_tile_request_to_grant_pins():
    tile = reset_tile(5)
    pins = TilePins(tile_id=5)
    pins.request[1] = LinkIn(valid=1, arrival=1, arrival_flow=17, arrival_count=2, arrival_length=6)
    outs = [tile_cycle(tile, pins)] + [tile_cycle(tile) for _ in range(4)]
    valid = [out.gnt_valid[1] for out in outs]
    assert valid == [0, 0, 0, 1, 1]
    assert outs[3].gnt_flow[1] == 17 and outs[3].gnt_len[1] == 6
    assert outs[4].gnt_len[1] == MAX_LEN


def test_tile_ignores_part_without_link_valid():
    tile = reset_tile(0)
    pins = TilePins(tile_id=0)
    pins.request[0] = LinkIn(valid=0, arrival=1, arrival_flow=3, arrival_count=1, arrival_length=6)
    tile_cycle(tile, pins)
    tile_cycle(tile)
    assert tile.inputs[0].backlog[3] == 0


def test_tile_credit_filter():
    tile = reset_tile(5)
    flow = 4 * NUM_CLASSES + 1
    tile.inputs[0].credit[flow] = 5
    tile.inputs[1].credit[flow] = 5
    pins = TilePins(tile_id=5)
    pins.lanes[4] = Lane(1, 10, 1)
    tile_cycle(tile, pins)
    assert tile.inputs[0].credit[flow] == 5
    tile_cycle(tile)
    assert tile.inputs[0].credit[flow] == 6 and tile.inputs[1].credit[flow] == 5

    # another tile's input, and a class out of range, which is dropped without an error
    before = list(tile.inputs[1].credit)
    pins = TilePins(tile_id=5)
    pins.lanes[4] = Lane(1, 12, 1)
    pins.lanes[3] = Lane(1, 11, NUM_CLASSES)
    outs = [tile_cycle(tile, pins), tile_cycle(tile), tile_cycle(tile)]
    assert tile.inputs[0].credit[flow] == 6 and tile.inputs[1].credit == before
    assert all(out.link_error == 0 for out in outs)


def test_tile_weight_load_and_swap():
    tile = reset_tile(5)
    last = NUM_CLASSES - 1
    word = NUM_CLASSES * 11 + last  # input port 11, its last word
    flow = 16 * last + 2
    pins = TilePins(tile_id=5, weight_valid=1, weight_index=word, weight_data=0xF << 8)
    tile_cycle(tile, pins)
    tile_cycle(tile, TilePins(tile_id=5, weight_swap=1))
    assert tile.inputs[1].shadow[flow] == 15 and tile.inputs[1].weight[flow] == 0
    tile_cycle(tile)
    assert tile.inputs[1].weight[flow] == 15 and tile.inputs[0].weight[flow] == 0
    word = 16 * NUM_CLASSES + NUM_CLASSES * 10 + 1  # output port 10, queues 16 to 31
    tile_cycle(tile, TilePins(tile_id=5, weight_valid=1, weight_index=word, weight_data=0x3))
    tile_cycle(tile)
    assert tile.outputs[0].shadow[16] == 3 and tile.outputs[1].shadow[16] == 0


def test_tile_hold_stops_next_pick():
    tile = reset_tile(0)
    tile.inputs[0].backlog[0] = 3
    tile.inputs[0].deficit[0] = 100
    pins = TilePins(tile_id=0, gnt_hold=[1, 0])
    outs = [tile_cycle(tile, pins), tile_cycle(tile), tile_cycle(tile), tile_cycle(tile)]
    assert [out.gnt_valid[0] for out in outs] == [0, 1, 0, 1]


def test_tile_core_reset():
    tile = reset_tile(0)
    tile.inputs[0].backlog[0] = 3
    tile.inputs[0].deficit[0] = 100
    outs = [tile_cycle(tile, TilePins(tile_id=0, core_reset=1)), tile_cycle(tile), tile_cycle(tile)]
    assert [out.gnt_valid[0] for out in outs] == [0, 1, 0]
    assert tile.inputs[0].backlog[0] == 0 and tile.inputs[0].last == NUM_FLOWS - 1


def test_tile_link_error_pulse():
    tile = reset_tile(0)
    pins = TilePins(tile_id=0)
    pins.status[1] = LinkIn(valid=1, answer=1, answer_flow=7, answer_fix=0, answer_length=1)
    outs = [tile_cycle(tile, pins), tile_cycle(tile), tile_cycle(tile), tile_cycle(tile)]
    assert [out.link_error for out in outs] == [0, 0, 1 << ERR_ANSWER, 0]
