#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# TARGETS
ASPECT_RANGE = (1.8, 2.2)
CHANNEL_LIMIT_UM = 12.0
TILE_COLUMNS = 4
TILE_ROWS = 2
SIDES = {
    "west": ["tm_"],
    "east": ["xb_"],
    "south": ["axi_", "clk", "clk_axi", "scan_clk", "rst_n", "rst_axi_n", "test_mode", "scan_"],
}
TOP_LAYER = "M7"
SRAM = "fakeram7_128x64"
TILE = "fsched_tile"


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


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL the DEF has no {name} section")
    return text[start.end():end.start()]


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("ok    " if ok else "FAIL  ") + text)
        self.failures += not ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT_UM)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = read_lef_sizes(arguments.lef)
    checker = Checker()

    # DIE
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    checker.check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
                  f"die {width:.3f} x {height:.3f} um, aspect {aspect:.2f} (allowed {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")

    # MACROS
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
            section(text, "COMPONENTS"), re.M):
        if master in (TILE, SRAM):
            macros[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu, orient)
    tiles = {name: place for name, place in macros.items() if place[0] == TILE}
    checker.check(len(tiles) == TILE_COLUMNS * TILE_ROWS, f"{len(tiles)} tiles placed")
    if TILE not in sizes:
        raise SystemExit(f"FAIL no LEF gives the size of {TILE}")
    tile_width, tile_height = sizes[TILE]

    columns = sorted({round(place[1], 3) for place in tiles.values()})
    rows = sorted({round(place[2], 3) for place in tiles.values()})
    checker.check(len(columns) == TILE_COLUMNS and len(rows) == TILE_ROWS,
                  f"tiles in {len(columns)} columns and {len(rows)} rows")
    for left, right in zip(columns, columns[1:]):
        channel = right - left - tile_width
        checker.check(0 <= channel <= arguments.channel_limit,
                      f"column channel {channel:.3f} um at x {left + tile_width:.3f} (at most {arguments.channel_limit})")
    for lower, upper in zip(rows, rows[1:]):
        channel = upper - lower - tile_height
        checker.check(0 <= channel <= arguments.channel_limit,
                      f"row channel {channel:.3f} um at y {lower + tile_height:.3f} (at most {arguments.channel_limit})")

    # Row 1 is mirrored about x, so that every tile's north edge faces the middle channel.
    for name, (_, x, y, orient) in sorted(tiles.items()):
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        column = columns.index(round(x, 3)) if round(x, 3) in columns else -1
        row = rows.index(round(y, 3)) if round(y, 3) in rows else -1
        wanted = "N" if index // TILE_COLUMNS == 0 else "FS"
        checker.check(column == index % TILE_COLUMNS and row == index // TILE_COLUMNS and orient == wanted,
                      f"{name} at column {column}, row {row}, orientation {orient} (wanted {index % TILE_COLUMNS}, "
                      f"{index // TILE_COLUMNS}, {wanted})")

    srams = [place for place in macros.values() if place[0] == SRAM]
    checker.check(len(srams) == 1, f"{len(srams)} SRAM placed")
    for _, x, y, orient in srams:
        sram_height = sizes.get(SRAM, (0, 0))[1]
        checker.check(y + sram_height <= rows[0], f"SRAM at ({x:.3f}, {y:.3f}) lies in the south strip, below {rows[0]:.3f}")
        # The macro's pins are on its west edge, which must face the column channel beside it.
        edges = [column + tile_width for column in columns]
        nearest = min(edges, key=lambda edge: abs(edge - x))
        checker.check(orient == "N" and 0 <= x - nearest <= 3 * arguments.channel_limit,
                      f"SRAM pin edge at x {x:.3f} faces the channel at x {nearest:.3f} (orientation {orient})")

    # PINS
    for block in section(text, "PINS").split(";"):
        found = re.search(r"- (\S+) \+ NET", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not found or not place:
            continue
        name = found.group(1).replace("\\", "")
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        side = ("west" if x <= die[0] + 0.5 else "east" if x >= die[2] - 0.5
                else "south" if y <= die[1] + 0.5 else "north" if y >= die[3] - 0.5 else "inside")
        for wanted, prefixes in SIDES.items():
            if any(name == prefix or name.startswith(prefix) and prefix.endswith("_") for prefix in prefixes):
                if side != wanted:
                    checker.check(False, f"pin {name} on the {side} side, wanted {wanted}")
                break
        else:
            checker.check(False, f"pin {name} belongs to no side")
    checker.check(True, "pin sides read")

    # ROUTING LAYERS
    config = Path(arguments.config).read_text()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", config, re.M)
    checker.check(bool(top) and top.group(1) == TOP_LAYER,
                  f"top routing layer {top.group(1) if top else 'unset'} (wanted {TOP_LAYER})")

    print(f"{'FAIL' if checker.failures else 'PASS'} floorplan of the top: {checker.failures} failures")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
