#!/usr/bin/env python3
"""Move the tile's own wires at its edge pins from the abstract's obstructions into the pins."""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside_interior(rect, interior):
    # True when the shape covers area inside the closed-off interior, which a pin wire never does.
    return (min(rect[2], interior[2]) > max(rect[0], interior[0])
            and min(rect[3], interior[3]) > max(rect[1], interior[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--margin", type=float, required=True, help="width of the open edge band in um")
    parser.add_argument("--cuts", required=True, help="cut shapes near the edge, one 'LAYER x0 y0 x1 y1' a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")

    # PINS AND OBSTRUCTIONS
    size = None
    pins = {}
    pin_end = {}
    obstructions = []
    section = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = ("pin", words[1])
            pins[words[1]] = []
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and section and section[0] == "pin" and len(words) == 2 and words[1] == section[1]:
            section = None
        elif words[0] == "END" and section and section[0] == "pin" and len(words) == 1:
            pin_end[section[1]] = index
        elif words[0] == "END" and section and section[0] == "obs":
            section = None
        elif LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line) and section:
            rect = tuple(float(value) for value in RECT.match(line).groups())
            if section[0] == "pin":
                pins[section[1]].append((layer, rect))
            else:
                obstructions.append((index, layer, rect))

    if size is None or not pins or not obstructions:
        sys.exit(f"{args.lef}: no SIZE, PIN or OBS found")
    interior = (args.margin, args.margin, size[0] - args.margin, size[1] - args.margin)

    # SAME-NET SHAPES AT EACH PIN
    # Shapes in the open edge band that touch a pin, directly or through each other, are the pin's own wire.
    candidates = [item for item in obstructions if not inside_interior(item[2], interior)]
    taken = {}
    for name, shapes in pins.items():
        grown = list(shapes)
        changed = True
        while changed:
            changed = False
            for index, obs_layer, rect in candidates:
                if index in taken:
                    continue
                if any(obs_layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in grown):
                    taken[index] = (name, obs_layer, rect)
                    grown.append((obs_layer, rect))
                    changed = True

    # REWRITE
    additions = {}
    for index, (name, obs_layer, rect) in taken.items():
        additions.setdefault(name, []).append((obs_layer, rect))
    output = []
    for index, line in enumerate(lines):
        if index in taken:
            continue
        for name, end in pin_end.items():
            if end == index and name in additions:
                for obs_layer, rect in additions[name]:
                    output.append(f"      LAYER {obs_layer} ;")
                    output.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*rect))
        output.append(line)

    # An obstruction layer left with no shape is invalid LEF.
    cleaned = []
    for index, line in enumerate(output):
        following = output[index + 1].split() if index + 1 < len(output) else []
        if LAYER.match(line) and following and following[0] in ("LAYER", "END"):
            continue
        cleaned.append(line)
    # CUTS
    # The tile's own vias near its edge join the obstructions, so that the top keeps its vias clear of them.
    cut_lines = []
    for line in open(args.cuts):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"{args.cuts}: unreadable line {line!r}")
        cut_lines.append(f"    LAYER {words[0]} ;")
        cut_lines.append("      RECT  {} {} {} {} ;".format(*words[1:]))
    start = next(index for index, line in enumerate(cleaned) if line.strip() == "OBS")
    end = next(index for index in range(start, len(cleaned)) if cleaned[index].strip() == "END")
    cleaned[end:end] = cut_lines
    open(args.out, "w").write("\n".join(cleaned))
    moved_pins = len(additions)
    print(f"{len(taken)} edge shapes moved into {moved_pins} of {len(pins)} pins, {len(cut_lines) // 2} cuts added")


if __name__ == "__main__":
    main()
