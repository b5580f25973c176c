import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, parse  # noqa: E402

MAX_CHAIN = 450
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


class ChainError(Exception):
    pass


class Level:
    """Net connectivity of one module, with the chains of the blocks it instantiates."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((master, name, pin, len(bits) - 1 - position))
            self.outputs[name] = pins
        self.port_bits = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.port_bits.setdefault(bit, []).append(bit)

    def next_links(self, net):
        """Scan links reached from a net through buffers and inverters: (kind, where, inversions, net out)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_bits and re.match(r"^scan_out\[\d+\]$|^scan_out$", bit):
                found.append(("port", bit, inversions, None, None))
            for master, name, pin, index in self.loads.get(bit, []):
                pins = self.outputs[name]
                if master == "assign" or BUFFER.match(master):
                    pending.append((pins["Y"][0], inversions))
                elif INVERTER.match(master):
                    pending.append((pins["Y"][0], inversions + 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions, pins["QN"][0] if "QN" in pins else pins["Q"][0],
                                  "QN" in pins))
                elif master in self.blocks and pin == "scan_in":
                    found.append(("block", (name, master, index), inversions, None, None))
        return found

    def chain(self, start):
        """Follows one chain from a scan input bit to a scan output bit."""
        length = 0
        inversions = 0
        path = []
        net = start
        while True:
            links = self.next_links(net)
            if len(links) != 1:
                where = ", ".join(f"{kind} {place}" for kind, place, *_ in links) or "nothing"
                raise ChainError(f"{self.module.name}: from {start}, net {net} after {length} flops reaches {where}")
            kind, place, count, out, inverting = links[0]
            inversions += count
            if kind == "port":
                return {"start": start, "end": place, "length": length, "inversions": inversions, "path": path}
            if kind == "flop":
                length += 1
                inversions += 1 if inverting else 0
                path.append(place)
                net = out
            else:
                name, master, index = place
                inner = self.blocks[master].chain(f"scan_in[{index}]")
                end_index = int(re.search(r"\[(\d+)\]", inner["end"]).group(1))
                length += inner["length"]
                inversions += inner["inversions"]
                path.append(f"{name}/{inner['start']}..{inner['end']}")
                net = self.outputs[name]["scan_out"][len(self.outputs[name]["scan_out"]) - 1 - end_index]
            if length > 100000:
                raise ChainError(f"{self.module.name}: chain from {start} loops")


def build_levels(netlists, top):
    modules = {}
    for netlist in netlists:
        modules.update(parse(netlist))
    if top not in modules:
        raise ChainError(f"no module {top} in " + " ".join(netlists))
    levels = {}

    def level_of(name):
        if name not in levels:
            module = modules[name]
            blocks = {}
            for master, _, _ in module.instances:
                if master in modules and master != name and master not in blocks:
                    blocks[master] = level_of(master)
            levels[name] = Level(module, blocks)
        return levels[name]

    return level_of(top)


def stimulus(chains, longest, seed):
    """A walking one and its complement, then random bits, different on every chain."""
    walk = longest + 8
    cycles = 2 * walk + 64 + longest + 2
    generator = random.Random(seed)
    streams = []
    for chain in range(chains):
        offset = (chain * 7) % 37
        walking = [1 if (step + offset) % 37 == 0 else 0 for step in range(walk)]
        tail = [generator.randint(0, 1) for _ in range(cycles - 2 * walk)]
        streams.append(walking + [1 - bit for bit in walking] + tail)
    return cycles, streams


def prepare(args):
    level = build_levels(args.netlist, args.top)
    direction, msb, lsb = level.module.ports.get("scan_in", (None, 0, 0))
    if direction != "input":
        raise ChainError(f"{args.top} has no scan_in port")
    count = abs(msb - lsb) + 1
    chains = [level.chain(f"scan_in[{index}]" if "scan_in" in level.module.vectors else "scan_in")
              for index in range(count)]

    failed = False
    ends = {}
    for index, chain in enumerate(chains):
        end = int(re.search(r"\[(\d+)\]", chain["end"]).group(1)) if "[" in chain["end"] else 0
        ends[index] = end
        parity = "inverts" if chain["inversions"] % 2 else "keeps polarity"
        print(f"chain {index:3d}: {chain['length']:4d} flops, scan_out[{end}], {parity}")
        if chain["length"] > MAX_CHAIN:
            print(f"  FAIL: longer than {MAX_CHAIN}")
            failed = True
        if chain["length"] == 0:
            print("  FAIL: no flop")
            failed = True
        if end != index:
            print(f"  FAIL: ends on scan_out[{end}], not scan_out[{index}]")
            failed = True
    if sorted(ends.values()) != list(range(count)):
        print("FAIL: scan outputs are shared or left out")
        failed = True
    longest = max(chain["length"] for chain in chains)
    flops = sum(chain["length"] for chain in chains)
    print(f"{args.top}: {count} chains, {flops} flops, longest {longest}")

    cycles, streams = stimulus(count, longest, args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(count))) + "\n")
    summary = {"top": args.top, "chains": count, "cycles": cycles,
               "lengths": [chain["length"] for chain in chains],
               "inversions": [chain["inversions"] % 2 for chain in chains],
               "ends": [ends[index] for index in range(count)]}
    (out / "chains.json").write_text(json.dumps(summary, indent=1))
    (out / "defines.f").write_text(f"+define+SCAN_CHAINS={count}\n+define+SCAN_CYCLES={cycles}\n"
                                   + ("+define+SCAN_TOP\n" if args.top == "fsched" else ""))
    return 1 if failed else 0


def compare(args):
    out = Path(args.out)
    summary = json.loads((out / "chains.json").read_text())
    count = summary["chains"]
    sent = [line.strip() for line in (out / "stimulus.mem").read_text().split()]
    log = Path(args.log)
    if not log.is_file():
        raise ChainError(f"{log} is missing")
    seen = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"^SCAN_OUT (\d+) ([01xXzZ]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)
    if len(seen) != summary["cycles"]:
        raise ChainError(f"{log} holds {len(seen)} of {summary['cycles']} cycles; the simulation did not finish")

    failed = False
    for chain in range(count):
        length = summary["lengths"][chain]
        flip = summary["inversions"][chain]
        end = summary["ends"][chain]
        errors = 0
        first = None
        # The bench samples before each edge, so sample n holds the bit shifted in length cycles earlier.
        for cycle in range(length, summary["cycles"]):
            got = seen[cycle][count - 1 - end]
            expected = str(int(sent[cycle - length][count - 1 - chain]) ^ flip)
            if got != expected:
                errors += 1
                if first is None:
                    first = f"sample {cycle}: {got}, expected {expected}"
        checked = summary["cycles"] - length
        if errors:
            failed = True
            print(f"chain {chain:3d}: FAIL, {errors} of {checked} bits wrong, first at {first}")
        else:
            print(f"chain {chain:3d}: {checked} bits through {length} flops")
    print(("FAIL" if failed else "PASS") + f": scan shift of {summary['top']}, {count} chains")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["prepare", "compare"])
    parser.add_argument("--netlist", action="append", default=[], help="netlists, blocks before their parents")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        status = prepare(args) if args.stage == "prepare" else compare(args)
    except (ChainError, NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
