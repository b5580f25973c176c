#!/usr/bin/env python3

import argparse
import json
import math
import re
from pathlib import Path

# STRIPS AND CHANNELS (um)
WEST_STRIP = 16.0     # traffic-manager link registers, port and hold buffers, repeaters
EAST_STRIP = 16.0     # crossbar link and credit-bus registers, port and hold buffers, repeaters
SOUTH_STRIP = 28.0    # SRAM, AXI slave, weight table, clock roots, test ports
NORTH_EDGE = 2.16     # core margin only, no logic
CHANNEL = 12.0        # between columns and between the rows
CORE_INSET = 1.08     # die edge to core, four rows

COLUMNS = 4
ROWS = 2

# GRIDS (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MACRO_GRID_X = 0.432  # sites and M5 tracks meet every 0.432 um
MACRO_GRID_Y = 0.192  # M4 and M6 tracks meet every 0.192 um

# SRAM
SRAM_OFFSET = -5.4    # pin edge inside the centre channel, midway between a VDD and a VSS bump


def macro_size(lef, name):
    text = Path(lef).read_text()
    match = re.search(rf"MACRO\s+{name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{lef}: no SIZE for macro {name}")
    return float(match.group(1)), float(match.group(2))


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def plan(tile_width, tile_height, sram_width, sram_height):
    # Column and row origins: strips, then tiles separated by channels. Each
    # origin is snapped down, so that no channel grows past its width.
    column_x = [snap(WEST_STRIP, MACRO_GRID_X)]
    for c in range(1, COLUMNS):
        column_x.append(snap_down(column_x[-1] + tile_width + CHANNEL, MACRO_GRID_X))
    row_y = [snap(SOUTH_STRIP, MACRO_GRID_Y)]
    for r in range(1, ROWS):
        row_y.append(snap_down(row_y[-1] + tile_height + CHANNEL, MACRO_GRID_Y))

    die_width = snap_up(column_x[-1] + tile_width + EAST_STRIP, 2 * SITE_WIDTH)
    die_height = snap_up(row_y[-1] + tile_height + NORTH_EDGE, ROW_HEIGHT)
    core = (CORE_INSET, CORE_INSET, snap(die_width - CORE_INSET, SITE_WIDTH),
            snap(die_height - CORE_INSET, ROW_HEIGHT))

    # Tile t sits at column t % 4 and row t / 4. Row 1 is mirrored about x so
    # that the north edge of every tile faces the middle channel.
    tiles = []
    for t in range(COLUMNS * ROWS):
        column, row = t % COLUMNS, t // COLUMNS
        tiles.append({"tile": t, "column": column, "row": row,
                      "x": column_x[column], "y": row_y[row],
                      "orientation": "R0" if row == 0 else "MX"})

    # Channels, given as x or y spans.
    column_channels = [(round(column_x[c] + tile_width, 3), column_x[c + 1]) for c in range(COLUMNS - 1)]
    middle_channel = (round(row_y[0] + tile_height, 3), row_y[1])
    centre = (column_channels[1][0] + column_channels[1][1]) / 2

    # The SRAM stands on the core's south edge with its pins (west edge, M4)
    # facing the weight-table logic at the foot of the centre channel.
    sram = {"x": snap(centre + SRAM_OFFSET, MACRO_GRID_X), "y": core[1], "orientation": "R0",
            "width": sram_width, "height": sram_height}

    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "tile_size": [tile_width, tile_height],
        "tiles": tiles,
        "sram": sram,
        "column_channels": column_channels,
        "middle_channel": middle_channel,
        "centre": round(centre, 3),
        "rows": [[row_y[r], round(row_y[r] + tile_height, 3)] for r in range(ROWS)],
        "columns": [[column_x[c], round(column_x[c] + tile_width, 3)] for c in range(COLUMNS)],
    }


def macro_tcl(fp):
    lines = ["# TILES",
             "# Tile t is the instance whose name ends in t; the placer puts each on track.",
             "set tiles {}",
             "foreach inst [[ord::get_db_block] getInsts] {",
             "  if {[[$inst getMaster] getName] eq \"fsched_tile\"} {",
             "    regexp {(\\d+)\\D*$} [$inst getName] -> number",
             "    dict set tiles $number [$inst getName]",
             "  }",
             "}",
             "if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {",
             "  error \"expected tiles 0 to 7, found [dict keys $tiles]\"",
             "}",
             ""]
    for tile in fp["tiles"]:
        lines.append(f"place_macro -macro_name [dict get $tiles {tile['tile']}] "
                     f"-location {{{tile['x']:.3f} {tile['y']:.3f}}} -orientation {tile['orientation']}")
    sram = fp["sram"]
    lines += ["",
              "# WEIGHT-TABLE SRAM",
              "set srams [lmap inst [[ord::get_db_block] getInsts] {",
              "  expr {[[$inst getMaster] getName] eq \"fakeram7_128x64\" ? [$inst getName] : [continue]}",
              "}]",
              "if {[llength $srams] != 1} {",
              "  error \"expected one fakeram7_128x64, found [llength $srams]\"",
              "}",
              f"place_macro -macro_name [lindex $srams 0] -location {{{sram['x']:.3f} {sram['y']:.3f}}} "
              f"-orientation {sram['orientation']}",
              "",
              "# FIX, REPORT AND CHECK",
              "# Every signal pin of a macro must sit on a routing track of its layer, the",
              "# mirrored row too, or the router cannot reach it cleanly.",
              "set block [ord::get_db_block]",
              "set off_track 0",
              "foreach inst [$block getInsts] {",
              "  if {![[$inst getMaster] isBlock]} {",
              "    continue",
              "  }",
              "  $inst setPlacementStatus FIRM",
              "  lassign [$inst getLocation] x y",
              "  puts [format \"macro %-30s %-3s %9.3f %9.3f\" [$inst getName] [$inst getOrient] "
              "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]",
              "  foreach iterm [$inst getITerms] {",
              "    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {",
              "      continue",
              "    }",
              "    foreach shape [$iterm getGeometries] {",
              "      lassign $shape layer box",
              "      set grid [$block findTrackGrid $layer]",
              "      if {[$layer getDirection] eq \"HORIZONTAL\"} {",
              "        set tracks [$grid getGridY]",
              "        set centre [expr {([$box yMin] + [$box yMax]) / 2}]",
              "      } else {",
              "        set tracks [$grid getGridX]",
              "        set centre [expr {([$box xMin] + [$box xMax]) / 2}]",
              "      }",
              "      if {[lsearch -sorted -integer $tracks $centre] < 0} {",
              "        incr off_track",
              "      }",
              "    }",
              "  }",
              "}",
              "if {$off_track > 0} {",
              "  error \"$off_track macro pins lie off their routing tracks\"",
              "}",
              ""]
    return "\n".join(lines)


def port_band(fp, port):
    # Link port p has an eighth of the height of the tile row that serves it.
    row = (port // 2) // COLUMNS
    low, high = fp["rows"][row]
    span = (high - low) / 8
    start = low + (port % 8) * span
    return start, start + span


def pin_tcl(fp):
    lines = ["# Bit p*W +: W of every bus with this prefix belongs to link port p.",
             "proc link_pins {prefix port} {",
             "  set bits {}",
             "  foreach bterm [[ord::get_db_block] getBTerms] {",
             "    if {[regexp \"^(${prefix}\\\\w*)\\\\\\[(\\\\d+)\\\\\\]$\" [$bterm getName] -> bus bit]} {",
             "      dict lappend bits $bus $bit",
             "    }",
             "  }",
             "  set names {}",
             "  dict for {bus list} $bits {",
             "    set width [expr {[llength $list] / 16}]",
             "    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {",
             "      lappend names \"$bus\\[$bit\\]\"",
             "    }",
             "  }",
             "  return $names",
             "}",
             ""]

    # West and east: port p beside the tile row that serves it (tile p/2, row p/8).
    for edge, prefix, title in (("left", "tm_", "WEST EDGE"), ("right", "xb_", "EAST EDGE")):
        lines.append(f"# {title}")
        for port in range(16):
            start, end = port_band(fp, port)
            lines.append(f"set_io_pin_constraint -region {edge}:{start:.3f}-{end:.3f} "
                         f"-pin_names [link_pins {prefix} {port}]")
        lines.append("")

    # South: AXI west of the centre, clocks and resets at the foot of the centre
    # channel, and each column's scan bits under that column.
    columns = fp["columns"]
    centre = fp["centre"]
    lines += ["# SOUTH EDGE",
              f"set_io_pin_constraint -region bottom:{centre - 6:.3f}-{centre + 6:.3f} "
              "-pin_names {clk clk_axi scan_clk rst_n rst_axi_n test_mode scan_en}",
              f"set_io_pin_constraint -region bottom:{columns[1][0] + 20:.3f}-{centre - 6:.3f} "
              "-pin_names [lmap bterm [[ord::get_db_block] getBTerms] "
              "{expr {[string match axi_* [$bterm getName]] ? [$bterm getName] : [continue]}}]",
              ""]
    lines += ["# Tile t carries chains t*C onward, C being the width of its scan_in; the top's own chains follow.",
              "set tile_master [[ord::get_db] findMaster fsched_tile]",
              "set chains [llength [lsearch -all -glob [lmap mterm [$tile_master getMTerms] {$mterm getName}] {scan_in\\[*}]]"]
    spans = []
    for column in range(COLUMNS):
        low, high = columns[column]
        if column == 1:
            high = columns[1][0] + 20
        if column == 2:
            low = centre + 14
        spans.append(f"{{{column} {column + COLUMNS}}} {low + 1:.3f} {high - 1:.3f}")
    lines += ["foreach {tiles low high} {" + " ".join(spans) + "} {",
              "  set scan_pins {}",
              "  foreach tile $tiles {",
              "    for {set bit [expr {$tile * $chains}]} {$bit < ($tile + 1) * $chains} {incr bit} {",
              "      lappend scan_pins \"scan_in\\[$bit\\]\" \"scan_out\\[$bit\\]\"",
              "    }",
              "  }",
              "  set_io_pin_constraint -region bottom:$low-$high -pin_names $scan_pins",
              "}",
              ""]
    lines += ["set scan_pins {}",
              "set total [expr {[llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] "
              "{$bterm getName}] {scan_in\\[*}]]}]",
              "for {set bit [expr {8 * $chains}]} {$bit < $total} {incr bit} {",
              "  lappend scan_pins \"scan_in\\[$bit\\]\" \"scan_out\\[$bit\\]\"",
              "}",
              f"set_io_pin_constraint -region bottom:{centre + 6:.3f}-{centre + 14:.3f} -pin_names $scan_pins",
              ""]
    return "\n".join(lines)


def area_tcl(fp):
    # Strips and channels as rectangles, for the placement report.
    x0, y0, x1, y1 = fp["die"]
    west, east = fp["columns"][0][0], fp["columns"][-1][1]
    south, north = fp["rows"][0][0], fp["rows"][-1][1]
    low, high = fp["middle_channel"]
    areas = {"west_strip": (x0, y0, west, y1), "east_strip": (east, y0, x1, y1),
             "south_strip": (west, y0, east, south), "middle_channel": (west, low, east, high)}
    for index, (left, right) in enumerate(fp["column_channels"]):
        areas[f"column_channel_{index}"] = (left, south, right, north)
    lines = ["# Written by flow/top/floorplan.py: strips and channels as {x0 y0 x1 y1} in um.",
             "set floorplan_areas {"]
    lines += [f"  {name} {{{a:.3f} {b:.3f} {c:.3f} {d:.3f}}}" for name, (a, b, c, d) in areas.items()]
    lines += ["}", ""]
    lines += ["# Link port p: the span {y0 y1} of its pins on the west and east edges.",
              "set port_bands {"]
    lines += [f"  {port} {{{start:.3f} {end:.3f}}}" for port, (start, end) in
              ((port, port_band(fp, port)) for port in range(16))]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the top floorplan: die, core, macro places and pin regions.")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    tile_width, tile_height = macro_size(args.tile_lef, "fsched_tile")
    sram_width, sram_height = macro_size(args.sram_lef, "fakeram7_128x64")
    fp = plan(tile_width, tile_height, sram_width, sram_height)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = fp["die"], fp["core"]
    (out / "floorplan.mk").write_text(
        "# Written by flow/top/floorplan.py from the tile and SRAM outlines.\n"
        f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
        f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    (out / "macros.tcl").write_text(macro_tcl(fp))
    (out / "pins.tcl").write_text(pin_tcl(fp))
    (out / "areas.tcl").write_text(area_tcl(fp))
    (out / "floorplan.json").write_text(json.dumps(fp, indent=2) + "\n")

    columns, rows = fp["columns"], fp["rows"]
    channel_x = [right - left for left, right in fp["column_channels"]]
    channel_y = fp["middle_channel"][1] - fp["middle_channel"][0]
    print(f"die width  {columns[0][0]:.3f} west strip + {COLUMNS} x {tile_width:.3f} tiles + "
          f"{' + '.join(f'{c:.3f}' for c in channel_x)} channels + {die[2] - columns[-1][1]:.3f} east strip "
          f"= {die[2]:.3f} um")
    print(f"die height {rows[0][0]:.3f} south strip + {ROWS} x {tile_height:.3f} tiles + "
          f"{channel_y:.3f} middle channel + {die[3] - rows[-1][1]:.3f} north edge = {die[3]:.3f} um "
          f"(width {die[2] / die[3]:.2f} times the height)")


if __name__ == "__main__":
    main()
