#!/usr/bin/env python3
"""Find the registers whose next state a patch changes, and the cones that the ECO copies."""

import argparse
import collections
import gzip
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CONSTANTS = {"1'b0": "false", "1'h0": "false", "1'b1": "true", "1'h1": "true"}


# LIBRARY VIEWS
def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


# NETLIST
def read_netlist(path):
    text = Path(path).read_text()
    header_end = text.index(");", text.index("module")) + 2
    inputs, outputs = set(), set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        kind, high, low, name = match.groups()
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        (outputs if kind == "output" else inputs).update(bits)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text[header_end:]):
        master, name, body = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", body, re.S):
            pin, expression = connection.group(1), connection.group(2).strip()
            if expression.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif expression:
                pins[pin] = expression.lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    return instances, inputs, outputs


def register_name(instance):
    """Synthesis appends the register's kind ($_DFF_P_ and the like), which a change can alter."""
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.inputs, self.outputs = read_netlist(path)
        self.directions = directions
        self.by_name = {name: (master, pins) for master, name, pins in self.instances}
        self.driver = {}
        for master, name, pins in self.instances:
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (master, name, pin)
        self.hashes = {}

    def direction(self, master, pin):
        directions = self.directions.get(master, {})
        return directions.get(pin, directions.get(pin.split("[")[0]))

    def is_leaf(self, master, pins):
        return "CLK" in pins or master not in self.directions or master.startswith(("fsched", "fakeram"))

    def leaf_key(self, net):
        if net in CONSTANTS:
            return f"const {CONSTANTS[net]}"
        if net in self.driver:
            master, name, pin = self.driver[net]
            if self.is_leaf(master, self.by_name[name][1]):
                return f"pin {register_name(name)} {pin}"
            return None
        if net in self.inputs:
            return f"port {net}"
        return f"undriven {net}"

    def structure(self, net):
        """A hash of the net's cone, so that cones built alike need no proof."""
        if net in self.hashes:
            return self.hashes[net]
        key = self.leaf_key(net)
        if key is not None:
            digest = key
        else:
            master, name, pin = self.driver[net]
            pins = self.by_name[name][1]
            self.hashes[net] = "loop"
            parts = [master, pin] + [f"{p}={self.structure(n)}" for p, n in sorted(pins.items())
                                     if self.direction(master, p) == "INPUT"]
            digest = hashlib.sha1(" ".join(parts).encode()).hexdigest()
        self.hashes[net] = digest
        return digest

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and the output ports, each with its net."""
        ends = {}
        for master, name, pins in self.instances:
            if not self.is_leaf(master, pins):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "INPUT":
                    ends[(register_name(name), pin)] = net
        for port in self.outputs:
            ends[("port", port)] = port
        return ends

    def cone(self, nets):
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or self.leaf_key(net) is not None:
                continue
            seen.add(net)
            master, name, pin = self.driver[net]
            if name in cells:
                continue
            cells.append(name)
            pins = self.by_name[name][1]
            stack.extend(n for p, n in pins.items() if self.direction(master, p) == "INPUT")
        return cells


# PROOF
def smt_term(function, operand):
    tokens = re.findall(r"\w+|[!()*+^&|]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def atom():
        token = take()
        if token == "!":
            return f"(not {atom()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        return operand(token)

    def product():
        term = atom()
        while peek() is not None and (peek() in ("(", "!") or re.match(r"\w", peek())):
            term = f"(and {term} {atom()})"
        return term

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = f"(xor {term} {product()})"
        return term

    def conjunction():
        term = exclusive()
        while peek() in ("*", "&"):
            take()
            term = f"(and {term} {exclusive()})"
        return term

    def disjunction():
        term = conjunction()
        while peek() in ("+", "|"):
            take()
            term = f"(or {term} {conjunction()})"
        return term

    return disjunction()


class Formula:
    """SMT-LIB definitions of one netlist's nets, with the leaves shared by name with the other."""

    def __init__(self, netlist, functions, prefix, leaves):
        self.netlist, self.functions, self.prefix, self.leaves = netlist, functions, prefix, leaves
        self.terms = {}
        self.lines = []

    def term(self, net):
        if net in self.terms:
            return self.terms[net]
        key = self.netlist.leaf_key(net)
        if key is not None and key.startswith("const"):
            term = key.split()[1]
        elif key is not None:
            term = self.leaves.setdefault(key, f"leaf{len(self.leaves)}")
        else:
            master, name, pin = self.netlist.driver[net]
            pins = self.netlist.by_name[name][1]
            function = self.functions[master][pin]
            arguments = {p: self.term(pins[p]) for p in set(re.findall(r"\w+", function))}
            term = f"{self.prefix}{len(self.lines)}"
            self.lines.append(f"(define-fun {term} () Bool {smt_term(function, arguments.__getitem__)})")
        self.terms[net] = term
        return term


def prove(pairs, released, patched, functions, work):
    """Each pair of nets is proved equal, or found to differ, by the SMT solver."""
    leaves = {}
    old = Formula(released, functions, "released", leaves)
    new = Formula(patched, functions, "patched", leaves)
    queries = [(key, old.term(a), new.term(b)) for key, a, b in pairs]
    lines = [f"(declare-const {leaf} Bool)" for leaf in leaves.values()] + old.lines + new.lines
    lines += [f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)" for _, a, b in queries]
    script = work / "endpoints.smt2"
    script.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(script)], capture_output=True, text=True, timeout=3600)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(queries) or set(answers) - {"sat", "unsat"}:
        sys.exit(f"cones: the solver gave {len(answers)} answers for {len(queries)} endpoints "
                 f"(exit {result.returncode}): {result.stderr.strip()[:200]}")
    return [key for (key, _, _), answer in zip(queries, answers) if answer == "sat"]


# ECO DATA
def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) else text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released top")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched top")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if shutil.which("z3") is None:
        sys.exit("cones: the SMT solver z3 is not installed")
    args.out.mkdir(parents=True, exist_ok=True)

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.liberty)
    sys.setrecursionlimit(1000000)
    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    old_ends = released.endpoints()
    new_ends = patched.endpoints()

    # CHANGED ENDPOINTS
    gone = sorted(set(old_ends) - set(new_ends))
    added = sorted(set(new_ends) - set(old_ends))
    shared = [key for key in new_ends if key in old_ends]
    alike = [key for key in shared if released.structure(old_ends[key]) == patched.structure(new_ends[key])]
    to_prove = [(key, old_ends[key], new_ends[key]) for key in shared if key not in set(alike)]
    changed = prove(to_prove, released, patched, functions, args.out)
    if gone:
        sys.exit(f"cones: the patch removes endpoints, which this ECO does not handle: {gone[:5]}")
    if any(key[0] == "port" for key in changed + added):
        sys.exit("cones: the patch changes an output port, which this ECO does not handle")

    # NEW REGISTERS
    registers = sorted({name for name, _ in added})
    register_cells = {}
    for master, name, pins in patched.instances:
        if register_name(name) in registers:
            if "CLK" not in pins or set(pins) != {"CLK", "D", "QN"}:
                sys.exit(f"cones: new register {name} is a {master}, not a plain flop")
            register_cells[register_name(name)] = (master, pins, name)

    # CONES
    roots = [new_ends[key] for key in changed] + [register_cells[name][1]["D"] for name in registers]
    cells = patched.cone(roots)
    kept = set(released.cone([old_ends[key] for key in old_ends if key not in set(changed)]))
    swept = [name for name in released.cone([old_ends[key] for key in changed]) if name not in kept]

    nets = {}

    def reference(net):
        key = patched.leaf_key(net)
        if key is None:
            return nets.setdefault(net, f"eco_net_{len(nets)}")
        kind, *rest = key.split()
        if kind == "pin" and rest[0] in registers:
            return nets.setdefault(net, f"eco_net_{len(nets)}")
        if kind in ("pin", "port", "const"):
            return "@" + " ".join([kind] + rest)
        sys.exit(f"cones: {net} is undriven in the patched netlist")

    cell_data = []
    for index, name in enumerate(sorted(cells)):
        master, pins = patched.by_name[name]
        cell_data.append([f"eco_cell_{index}", master, name, [[pin, reference(net)] for pin, net in sorted(pins.items())]])
    register_data = [[register_cells[name][2], register_cells[name][0], reference(register_cells[name][1]["D"]),
                      reference(register_cells[name][1]["QN"])] for name in registers]
    endpoint_data = [[name, pin, reference(new_ends[(name, pin)])] for name, pin in sorted(changed)]

    with (args.out / "cones.tcl").open("w") as handle:
        handle.write(f"# Generated by flow/eco/cones.py from {args.released} and {args.patched}.\n")
        handle.write(f"set eco_cells {tcl_list(cell_data)}\n")
        handle.write(f"set eco_registers {tcl_list(register_data)}\n")
        handle.write(f"set eco_endpoints {tcl_list(endpoint_data)}\n")

    masters = collections.Counter(patched.by_name[name][0] for name in cells)
    summary = {
        "released": str(args.released),
        "patched": str(args.patched),
        "endpoints": len(new_ends),
        "built_alike": len(alike),
        "proved_equal": len(to_prove) - len(changed),
        "changed": [f"{name}/{pin}" for name, pin in sorted(changed)],
        "registers_added": registers,
        "cells_copied": len(cells),
        "cells_added": len(cells) + len(registers),
        "cells_swept_in_synthesis": len(swept),
        "masters_copied": dict(masters.most_common()),
    }
    (args.out / "cones.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"endpoints {len(new_ends)}: {len(alike)} built alike, {summary['proved_equal']} proved equal, "
          f"{len(changed)} changed, {len(registers)} new registers")
    print(f"cells to copy {len(cells)}, added with the registers {summary['cells_added']}, "
          f"released cells that only the changed endpoints use {len(swept)}")


if __name__ == "__main__":
    main()
