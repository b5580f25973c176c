import argparse
import struct
import sys
import zlib

import numpy as np

COLUMNS = "Instance,Terminal,Layer,X location,Y location,Voltage"
GROUND_RAILS = {"VSS"}
NO_CELL = (200, 200, 200)

# blue at the least drop to red at the worst
STOPS = np.array([(0, 0, 160), (0, 160, 255), (0, 200, 80), (255, 220, 0), (220, 0, 0)], dtype=float)


def read_drops(path, rail, supply, instances=None):
    with open(path) as table:
        header = table.readline().strip()
        if header != COLUMNS:
            sys.exit(f"{path}: expected the columns {COLUMNS}, found {header}")
        rows = [line.rstrip("\n").rsplit(",", 5) for line in table if line.strip()]
    # Brackets in instance names are escaped in the table.
    for row in rows:
        row[0] = row[0].replace("\\", "")
    if instances is not None:
        missing = instances - {row[0] for row in rows}
        if missing:
            sys.exit(f"{path}: {len(missing)} of the listed instances have no terminal, such as {sorted(missing)[0]}")
        rows = [row for row in rows if row[0] in instances]
    if not rows:
        sys.exit(f"{path}: no terminals")

    # Instance names can hold commas, so the fields are taken from the right.
    x = np.array([float(row[3]) for row in rows])
    y = np.array([float(row[4]) for row in rows])
    voltage = np.array([float(row[5]) for row in rows])
    drop = voltage if rail in GROUND_RAILS else supply - voltage
    return [row[0] for row in rows], x, y, drop


def colours(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(STOPS) - 1)
    low = np.minimum(position.astype(int), len(STOPS) - 2)
    weight = (position - low)[..., None]
    return (STOPS[low] * (1 - weight) + STOPS[low + 1] * weight).astype(np.uint8)


def write_png(path, rgb):
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Heat map of the static drop on one rail.")
    parser.add_argument("voltages", help="voltage table of the rail")
    parser.add_argument("--rail", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in volts")
    parser.add_argument("--grid", type=float, default=1.0, help="cell of the map in um")
    parser.add_argument("--width", type=int, default=640, help="rough width of the picture in pixels")
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True)
    parser.add_argument("--instances", help="file naming the only instances to draw, one a line")
    parser.add_argument("--limit", type=float, help="the level's share of the drop in percent of the supply")
    arguments = parser.parse_args()

    instances = None
    if arguments.instances:
        with open(arguments.instances) as listing:
            instances = {line.strip() for line in listing if line.strip()}
        if not instances:
            sys.exit(f"{arguments.instances}: no instances")
    names, x, y, drop = read_drops(arguments.voltages, arguments.rail, arguments.supply, instances)

    # WORST DROP PER GRID CELL
    columns = int(np.floor(x.max() / arguments.grid)) + 1
    rows = int(np.floor(y.max() / arguments.grid)) + 1
    index = np.floor(y / arguments.grid).astype(int) * columns + np.floor(x / arguments.grid).astype(int)
    worst = np.full(rows * columns, -np.inf)
    np.maximum.at(worst, index, drop)
    worst = worst.reshape(rows, columns)[::-1]

    # PICTURE
    least, most = drop.min(), drop.max()
    span = most - least if most > least else 1.0
    scale = max(1, arguments.width // columns)
    picture = colours((worst - least) / span)
    picture[np.isinf(worst)] = NO_CELL
    picture = picture.repeat(scale, axis=0).repeat(scale, axis=1)
    gap = np.full((scale * 2, picture.shape[1], 3), 255, dtype=np.uint8)
    bar = colours(np.linspace(0.0, 1.0, picture.shape[1]))[None].repeat(scale * 4, axis=0)
    write_png(arguments.png, np.concatenate([picture, gap, bar]))

    # LEGEND
    supply_mv = arguments.supply * 1000
    kind = "listed cell terminals" if instances is not None else "cell terminals"
    worst_row = int(np.argmax(drop))
    worst_pct = most * 1000 / supply_mv * 100
    with open(arguments.legend, "w") as legend:
        legend.write(
            f"{arguments.rail}: worst drop in each {arguments.grid:g} x {arguments.grid:g} um cell of a "
            f"{columns} x {rows} grid, north up, {len(drop)} {kind}. The bar runs from blue at "
            f"{least * 1000:.3f} mV ({least * 1000 / supply_mv * 100:.3f}%) to red at {most * 1000:.3f} mV "
            f"({worst_pct:.3f}%) of {arguments.supply:g} V. Grey cells hold no terminal.\n"
        )
        legend.write(f"worst: {names[worst_row]} at ({x[worst_row]:.3f}, {y[worst_row]:.3f}) um, {most * 1000:.3f} mV, "
                     f"{worst_pct:.3f}%")
        if arguments.limit:
            legend.write(f", {worst_pct / arguments.limit * 100:.0f}% of the {arguments.limit:g}% share")
        legend.write("\n")


if __name__ == "__main__":
    main()
