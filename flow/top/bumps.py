#!/usr/bin/env python3

import argparse
import re
from pathlib import Path

PITCH = 50.0        # um, both ways
PAD = 20.0          # um, square landing of a bump on M9
POINTS_ALONG = 3    # feed points along each strap under a pad
LAYER = "M9"


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    # Vertical M9 straps of each supply net: x of the centre line, width, y span.
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for match in re.finditer(rf"(?:ROUTED|NEW) {LAYER} (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            width, x0, y0, x1, y1 = match.groups()
            if x1 != "*" and x1 != x0:
                continue
            low, high = sorted((int(y0), int(y0) if y1 == "*" else int(y1)))
            straps.setdefault(net, []).append((int(x0) / units, int(width) / units, low / units, high / units))
    return die, straps


def bump_array(die):
    # As many whole pads as fit on the die at the pitch, centred on it.
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int((width - PAD) // PITCH) + 1, int((height - PAD) // PITCH) + 1
    x0 = die[0] + (width - (columns - 1) * PITCH) / 2
    y0 = die[1] + (height - (rows - 1) * PITCH) / 2
    bumps = []
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            bumps.append((net, round(x0 + column * PITCH, 3), round(y0 + row * PITCH, 3)))
    return columns, rows, bumps


def feed_points(bump, straps):
    # Points on the bump's own straps that lie fully under its pad.
    net, x, y = bump
    half = PAD / 2
    points = []
    for centre, width, low, high in straps.get(net, []):
        if centre - width / 2 < x - half or centre + width / 2 > x + half:
            continue
        for k in range(POINTS_ALONG):
            along = y - half + PAD * (k + 0.5) / POINTS_ALONG
            if low <= along <= high:
                points.append((round(centre, 3), round(along, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description="Place the supply bumps over the die and write their feed points for sign-off.")
    parser.add_argument("def_file", help="DEF of the floorplan with its power grid")
    parser.add_argument("--toml", required=True, help="sign-off file to write")
    parser.add_argument("--vsrc-dir", help="also write each net's bump pads as sources for drop analysis")
    parser.add_argument("--supply", type=float, default=0.63, help="VDD in volts for those sources")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    columns, rows, bumps = bump_array(die)
    sources = {"VDD": [], "VSS": []}
    for bump in bumps:
        points = feed_points(bump, straps)
        if not points:
            raise SystemExit(f"bump {bump[0]} at ({bump[1]}, {bump[2]}) covers no {LAYER} strap of its net")
        sources[bump[0]] += points

    lines = ["# Written by flow/top/bumps.py from the floorplan DEF (make bumps-top). The",
             f"# {columns} x {rows} bumps stand {PITCH:g} um apart, VDD and VSS alternating, and each",
             f"# {PAD:g} um pad feeds the {LAYER} straps of its net under it.",
             "[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    Path(args.toml).write_text("\n".join(lines) + "\n")

    if args.vsrc_dir:
        for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
            rows_of_net = [f"{x:.3f},{y:.3f},{PAD:g},{volts:g}" for name, x, y in bumps if name == net]
            Path(args.vsrc_dir, f"{net}.vsrc").write_text("\n".join(rows_of_net) + "\n")

    print(f"{len(bumps)} bumps ({columns} x {rows}), "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
