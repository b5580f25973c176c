#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
TAP_DISTANCE_UM = 30.0
CHAIN_LIMIT = 450
RESERVED_M6_SHARE = 1 / 3
ENABLE_FANOUT_LIMIT = 64
SIDES = {
    "west": ["req_", "gnt_"],
    "east": ["st_", "deq_"],
    "north": ["credit_", "weight_", "clk", "core_reset", "tile_id", "scan_", "link_error"],
}
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.dbu for value in die]
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(count) * int(step) / self.dbu)
                     for x, y, count, step in rows]
        self.tracks = {}
        for axis, start, count, step, layer in re.findall(r"^TRACKS (\w) (\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
            self.tracks.setdefault((layer, axis), []).append((int(start) / self.dbu, int(count), int(step) / self.dbu))
        self.components = {}
        for name, master, x, y in re.findall(r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                             self.section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu)
        self.pins = {}
        for block in self.section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET (\S+)", block)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if match and placed:
                layers = re.findall(r"\+ LAYER (\w+)", block)
                self.pins[unescape(match.group(1))] = (layers, int(placed.group(1)) / self.dbu,
                                                       int(placed.group(2)) / self.dbu, "SPECIAL" in block)
        self.blockages = [(layer, [int(value) / self.dbu for value in box]) for layer, *box in
                          re.findall(r"- LAYER (\w+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     self.section(text, "BLOCKAGES"))]
        self.special_wires = []
        for layer, width, x0, y0, x1, y1 in re.findall(r"(M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                                      self.section(text, "SPECIALNETS")):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            self.special_wires.append((layer, int(width) / self.dbu, [int(value) / self.dbu for value in (x0, y0, x1, y1)]))
        self.nets = {}
        for block in self.section(text, "NETS").split(";\n"):
            match = re.match(r"\s*- (\S+)", block)
            if match:
                pins = re.findall(r"\( (\S+) (\S+) \)", block)
                self.nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]
        self.net_of = {}
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net

    @staticmethod
    def section(text, name):
        start = re.search(rf"^{name} \d+ ;", text, re.M)
        if not start:
            return ""
        end = text.index(f"END {name}", start.end())
        return text[start.end():end]


class Checker:
    def __init__(self):
        self.failures = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures.append(text)


def check_utilization(design, sizes, checker, target, margin, final_area):
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0)
    final = final_area / core
    checker.check(abs(final - target) <= 0.01,
                  f"final utilization {final:.3f} of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                  f"({final_area:.1f} um2 of cells and taps, from the growth measured on the routed tile), allowed {target - 0.01:.3f} to {target + 0.01:.3f}")
    cells = sum(sizes[master][0] * sizes[master][1] for master, _, _ in design.components.values())
    placed = cells / core
    checker.check(target - margin <= placed <= final,
                  f"placed utilization {placed:.3f}, allowed {target - margin:.3f} to the final {final:.3f} "
                  f"before the clock tree and late repairs")


def core_box(design):
    x0 = min(row[0] for row in design.rows)
    y0 = min(row[1] for row in design.rows)
    x1 = max(row[0] + row[2] for row in design.rows)
    y1 = max(row[1] for row in design.rows) + 0.27
    return x0, y0, x1, y1


def check_bands(design, checker):
    _, _, width, height = design.die
    bands = sorted(box for layer, box in design.blockages if layer == "M6")
    checker.check(len(bands) > 0, f"{len(bands)} M6 bands reserved for the top's buses")
    for box in bands:
        checker.check(box[0] <= 0 and box[2] >= width,
                      f"M6 band {box[1]:.3f} to {box[3]:.3f} um spans the full width")
    start, count, step = design.tracks[("M6", "Y")][0]
    tracks = [start + i * step for i in range(count)]
    reserved = sum(1 for y in tracks if any(box[1] < y < box[3] for box in bands))
    checker.check(reserved >= RESERVED_M6_SHARE * len(tracks) - 1,
                  f"{reserved} of {len(tracks)} M6 tracks reserved, at least a third")
    crossing = [wire for wire in design.special_wires if wire[0] == "M6" and any(
        min(wire[2][1], wire[2][3]) - wire[1] / 2 < box[3] and max(wire[2][1], wire[2][3]) + wire[1] / 2 > box[1]
        for box in bands)]
    checker.check(not crossing, f"{len(crossing)} M6 supply straps inside the bands")


def check_pins(design, checker):
    _, _, width, height = design.die
    for name, (layers, x, y, special) in sorted(design.pins.items()):
        if special:
            continue
        side = ("west" if x <= 0.5 else "east" if x >= width - 0.5 else
                "north" if y >= height - 0.5 else "south" if y <= 0.5 else "inside")
        base = name.split("[")[0]
        expected = [edge for edge, prefixes in SIDES.items()
                    if any(base == prefix or base.startswith(prefix) for prefix in prefixes)]
        if side not in expected:
            checker.check(False, f"pin {name} on the {side} edge, expected {expected}")
    checker.check(True, f"{sum(not pin[3] for pin in design.pins.values())} signal pins checked against their sides")


def check_layers(design, checker, config, top_layer):
    text = Path(config).read_text()
    match = re.search(r"MAX_ROUTING_LAYER\s*=\s*(\w+)", text)
    checker.check(match is not None and match.group(1) == top_layer,
                  f"the flow routes up to {match.group(1) if match else 'an unset layer'}, limit {top_layer}")
    limit = int(top_layer[1:])
    high = sorted({layer for layers, _, _, _ in design.pins.values() for layer in layers if int(layer[1:]) > limit}
                  | {wire[0] for wire in design.special_wires if int(wire[0][1:]) > limit})
    checker.check(not high, f"no pin or supply wire above {top_layer} ({', '.join(high) or 'none'})")


def check_taps(design, sizes, checker):
    taps = defaultdict(list)
    for name, (master, x, y) in design.components.items():
        if master.startswith("TAPCELL"):
            taps[round(y, 3)].append(x + sizes[master][0] / 2)
    row_ys = sorted(taps)
    worst = 0.0
    far = 0
    for name, (master, x, y) in design.components.items():
        if master.startswith("TAPCELL"):
            continue
        centre = x + sizes[master][0] / 2
        row = round(y, 3)
        distance = min(abs(centre - tap) for tap in taps.get(row, [math.inf]))
        worst = max(worst, distance)
        far += distance > TAP_DISTANCE_UM
    checker.check(far == 0, f"{far} cells farther than {TAP_DISTANCE_UM} um from a tap in their row, worst {worst:.1f} um")


def follow_buffers(design, net):
    ends = []
    stack = [net]
    while stack:
        net = stack.pop()
        for inst, pin in design.nets.get(net, []):
            master = design.components.get(inst, ("",))[0]
            if inst != "PIN" and (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                stack.append(design.net_of.get((inst, "Y")))
            elif inst == "PIN" or pin == "SI":
                ends.append((inst, pin, net))
    return ends


def check_chains(design, checker, chains, first_stages):
    flops = {name for name, (master, _, _) in design.components.items() if SCAN_FLOP.match(master)}
    seen = set()
    lengths = []
    for chain in range(chains):
        net = design.net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends_on_port = False
        while net is not None:
            ends = follow_buffers(design, net)
            followers = [inst for inst, pin, _ in ends if pin == "SI" and inst not in seen]
            ends_on_port = ("PIN", f"scan_out[{chain}]") in [(inst, pin) for inst, pin, _ in ends]
            if ends_on_port or not followers:
                break
            if len(followers) > 1:
                checker.check(False, f"chain {chain} forks at net {net}")
                break
            seen.add(followers[0])
            order.append(followers[0])
            net = design.net_of.get((followers[0], "QN"))
        checker.check(ends_on_port and 0 < len(order) <= CHAIN_LIMIT,
                      f"chain {chain}: {len(order)} flops, scan_in[{chain}] to "
                      f"{'scan_out[' + str(chain) + ']' if ends_on_port else 'no output port'}")
        if order and any(re.fullmatch(pattern.replace("*", ".*"), order[-1]) for pattern in first_stages):
            checker.check(False, f"chain {chain} ends on the synchronizer stage {order[-1]}")
        lengths.append(len(order))
    checker.check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on the {chains} chains")
    if lengths:
        checker.check(max(lengths) <= CHAIN_LIMIT, f"longest chain {max(lengths)} flops, limit {CHAIN_LIMIT}")


def check_enable_tree(design, checker):
    enables = {name for name, (master, _, _) in design.components.items()
               if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)}
    reached = {}
    widest = 0
    stack = [(design.net_of.get(("PIN", "scan_en")), 0)]
    while stack:
        net, inversions = stack.pop()
        if net is None:
            continue
        sinks = [(inst, pin) for inst, pin in design.nets[net] if inst != "PIN"]
        widest = max(widest, len(sinks))
        for inst, pin in sinks:
            master = design.components[inst][0]
            if BUFFERS.match(master) or INVERTERS.match(master):
                if pin == "A":
                    stack.append((design.net_of.get((inst, "Y")), inversions + bool(INVERTERS.match(master))))
            elif pin == "SE":
                reached[inst] = inversions % 2
    missing = enables - set(reached)
    inverted = [inst for inst, parity in reached.items() if parity]
    checker.check(not missing and not inverted,
                  f"scan_en reaches {len(reached)} of {len(enables)} enable pins, {len(inverted)} inverted")
    checker.check(widest <= ENABLE_FANOUT_LIMIT, f"widest net of the scan_en tree drives {widest} pins, limit {ENABLE_FANOUT_LIMIT}")


def package_chains(path, defines):
    """TILE_CHAINS of the package, with its `ifdef branches taken as the defines give."""
    values = {}
    taking = []
    for line in Path(path).read_text().splitlines():
        directive = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if directive:
            word, name = directive.groups()
            if word in ("ifdef", "ifndef"):
                taking.append((name in defines) == (word == "ifdef"))
            elif word == "else":
                taking[-1] = not taking[-1]
            else:
                taking.pop()
            continue
        if not all(taking):
            continue
        match = re.match(r"\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);", line)
        if match:
            expression = re.sub(r"`(\w+)", lambda macro: defines[macro.group(1)], match.group(2))
            expression = re.sub(r"\b[A-Z_][A-Z0-9_]*\b", lambda name: str(values[name.group(0)]), expression)
            if not re.fullmatch(r"[0-9 +*/()-]+", expression):
                raise SystemExit(f"cannot evaluate {match.group(1)} = {match.group(2)} in {path}")
            values[match.group(1)] = eval(expression.replace("/", "//"))
    if "TILE_CHAINS" not in values:
        raise SystemExit(f"no TILE_CHAINS in {path}")
    return values["TILE_CHAINS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--plan", required=True, help="the floorplan plan, with the final cell area")
    parser.add_argument("--margin", type=float, default=0.08)
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--first-stage", action="append", default=[])
    args = parser.parse_args()

    design = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    missing = sorted({master for master, _, _ in design.components.values() if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {missing}")

    checker = Checker()
    final_area = json.loads(Path(args.plan).read_text())["final_um2"]
    check_utilization(design, sizes, checker, args.utilization, args.margin, final_area)
    check_bands(design, checker)
    check_pins(design, checker)
    check_layers(design, checker, args.config, args.top_layer)
    check_taps(design, sizes, checker)
    check_chains(design, checker, package_chains(args.package, dict(item.split("=", 1) for item in args.define)),
                 args.first_stage)
    check_enable_tree(design, checker)

    if checker.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(checker.failures)} items")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
