#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

# GRID
ROW_HEIGHT = 0.27
WIDTH_STEP = 1.728   # whole sites and whole M1, M3, M5 and M7 pitches
HEIGHT_STEP = 8.64   # whole rows and whole M4 and M6 pitches
CORE_MARGIN = 1.08
M6_PITCH = 0.064

# GROWTH AFTER SYNTHESIS
# The routed cell area (taps left out) of the frozen netlist over its synthesized area with the scan flops
# swapped in, which holds the port buffers, the clock tree and every repair. The build gives its own
# figure (--growth); this one is the two-class tile's, 5,746.8 um2 over 4,938.5 + 374.3 um2 in run
# signoff_fsched_tile_3.
SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
FINAL_GROWTH = 1.0817
TAP_DISTANCE = 20.0   # taps alternate between rows, so each row has one every 40 um, and endcaps

# M6 RESERVATION
BANDS = 4
RESERVED_SHARE = 1 / 3

# PIN SIDES
WEST = ["req_valid", "req_arr", "req_arr_flow", "req_arr_count", "req_arr_len", "req_ans",
        "req_ans_flow", "req_ans_fix", "req_ans_len", "gnt_valid", "gnt_flow", "gnt_len", "gnt_hold"]
EAST = ["st_valid", "st_arr", "st_arr_queue", "st_arr_count", "st_arr_len", "st_ans",
        "st_ans_queue", "st_ans_fix", "st_ans_len", "deq_valid", "deq_queue", "deq_len", "deq_hold"]
NORTH = ["clk", "core_reset", "tile_id", "scan_en", "scan_in", "scan_out", "credit_valid",
         "credit_input", "credit_class", "weight_valid", "weight_index", "weight_data",
         "weight_swap", "link_error"]
PORTS_PER_TILE = 2


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def netlist_contents(path, top):
    text = Path(path).read_text()
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", body, re.M)
    return ports, cells


def write_if_changed(path, text):
    path = Path(path)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def bits(name, width, port=None):
    if width == 1 and port is None:
        return [name]
    if port is None:
        return [f"{name}[{i}]" for i in range(width)]
    share = width // PORTS_PER_TILE
    return [f"{name}[{i}]" for i in range(port * share, (port + 1) * share)]


def tap_count(width, height):
    rows = round((height - 2 * CORE_MARGIN) / ROW_HEIGHT)
    return rows * (math.ceil((width - 2 * CORE_MARGIN) / (2 * TAP_DISTANCE)) + 2)


def size_tile(cells, sizes, utilization, growth):
    synthesized = sum(sizes[cell] for cell in cells)
    flops = [cell for cell in cells if cell.split("_")[0] in SCAN_TWINS]
    scan = sum(sizes[cell.replace(cell.split("_")[0], SCAN_TWINS[cell.split("_")[0]])] - sizes[cell]
               for cell in flops)
    grown = (synthesized + scan) * growth
    tap_area = sizes["TAPCELL_ASAP7_75t_L"]

    # Near-square: the height is the whole number of row groups nearest the side of a square core, and the
    # width the grid step whose final utilization comes nearest the target.
    side = math.sqrt(grown / utilization)
    height = max(HEIGHT_STEP, round((side + 2 * CORE_MARGIN) / HEIGHT_STEP) * HEIGHT_STEP)
    core_height = height - 2 * CORE_MARGIN
    first = round_up(grown / utilization / core_height + 2 * CORE_MARGIN, WIDTH_STEP) - 2 * WIDTH_STEP

    def final_utilization(width):
        core = (width - 2 * CORE_MARGIN) * core_height
        return (grown + tap_count(width, height) * tap_area) / core

    width = min((first + step * WIDTH_STEP for step in range(5)),
                key=lambda width: abs(final_utilization(width) - utilization))
    taps = tap_count(width, height)
    return {
        "synthesized_um2": round(synthesized, 1),
        "cells": len(cells),
        "flops": len(flops),
        "scan_growth_um2": round(scan, 1),
        "final_growth": growth,
        "tap_um2": round(taps * tap_area, 1),
        "final_um2": round(grown + taps * tap_area, 1),
        "utilization": utilization,
        "die_um": [round(width, 3), round(height, 3)],
        "core_um": [CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 3), round(height - CORE_MARGIN, 3)],
        "final_utilization": round(final_utilization(width), 4),
    }


def plan_bands(width, height):
    tracks = round(height / M6_PITCH)
    band_tracks = math.ceil(tracks * RESERVED_SHARE / BANDS)
    period = height / BANDS
    bands = []
    for band in range(BANDS):
        centre_track = round(((band + 0.5) * period) / M6_PITCH)
        low = (centre_track - band_tracks / 2) * M6_PITCH
        bands.append([round(low, 4), round(low + band_tracks * M6_PITCH, 4)])
    return {"tracks": tracks, "reserved_tracks": band_tracks * BANDS, "bands": bands,
            "width": width}


def write_floorplan_tcl(path, plan):
    width = plan["die_um"][0]
    lines = ["# M6 BANDS FOR THE TOP'S PORT BUSES",
             "set block [ord::get_db_block]",
             "set m6 [[ord::get_db_tech] findLayer M6]"]
    for low, high in plan["m6"]["bands"]:
        lines.append(f"odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu {low}]"
                     f" [ord::microns_to_dbu {width}] [ord::microns_to_dbu {high}]")
    write_if_changed(path, "\n".join(lines) + "\n")


def write_pins_tcl(path, plan, ports):
    width, height = plan["die_um"]
    lines = []
    for side, edge, names in (("west", "left", WEST), ("east", "right", EAST)):
        for port in range(PORTS_PER_TILE):
            low = round(port * height / PORTS_PER_TILE + 1.0, 3)
            high = round((port + 1) * height / PORTS_PER_TILE - 1.0, 3)
            pins = [bit for name in names for bit in bits(name, ports[name][1], port)]
            lines.append(f"# {side} edge, port {port}")
            lines.append(f"set_io_pin_constraint -region {edge}:{low}-{high} -pin_names {{{' '.join(pins)}}}")
            lines.append(f"set_io_pin_constraint -group -order -pin_names {{{' '.join(pins)}}}")
            lines.append("")
    centre = round(width / 2, 3)
    lines.append("# north edge, clock at its centre")
    lines.append(f"set_io_pin_constraint -region top:{centre - 1.0}-{centre + 1.0} -pin_names {{clk}}")
    others = [bit for name in NORTH if name != "clk" for bit in bits(name, ports[name][1])]
    lines.append(f"set_io_pin_constraint -region top:* -pin_names {{{' '.join(others)}}}")
    write_if_changed(path, "\n".join(lines) + "\n")


def write_make(path, plan):
    die = " ".join(f"{value:g}" for value in [0, 0] + plan["die_um"])
    core = " ".join(f"{value:g}" for value in plan["core_um"])
    write_if_changed(path, f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="fsched_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.56)
    parser.add_argument("--growth", type=float, default=FINAL_GROWTH)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = netlist_contents(args.netlist, args.top)
    missing = [name for name in WEST + EAST + NORTH if name not in ports]
    unsided = [name for name in ports if name not in WEST + EAST + NORTH]
    if missing or unsided:
        raise SystemExit(f"ports not in the netlist: {missing}; ports with no side: {unsided}")

    plan = size_tile(cells, lef_sizes(args.lef), args.utilization, args.growth)
    plan["m6"] = plan_bands(*plan["die_um"])
    plan["sides"] = {"west": WEST, "east": EAST, "north": NORTH}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=2) + "\n")
    write_make(out / "floorplan.mk", plan)
    write_floorplan_tcl(out / "floorplan.tcl", plan)
    write_pins_tcl(out / "pins.tcl", plan, ports)
    print(json.dumps({key: plan[key] for key in plan if key not in ("sides",)}, indent=2))


if __name__ == "__main__":
    main()
