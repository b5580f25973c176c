import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, parse  # noqa: E402

SUPPLY_V = 0.63
TILE_CLOCK_PCT = 0.4
FLAT_ALL_PCT = 2.4
FLAT_CLOCK_PCT = 1.6
LEVEL_PCT = 1.2
# A static drop scales with the current, so the limits at 1.25 times the virus power (3% and 2%) are met
# exactly when the drops at the virus power stay under 2.4% and 1.6%.
MARGIN_POWER = 1.25
RAILS = {"VDD": "power", "VSS": "ground"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")


class CheckError(Exception):
    pass


def clock_tree_cells(netlist, top, clocks):
    """Buffers, inverters, gates and muxes between the clock ports and the registers."""
    modules = parse(netlist)
    if top not in modules:
        raise CheckError(f"no module {top} in {netlist}")
    module = modules[top]
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(bit, []).append((master, name, pin, pins))
    cells = set()
    pending = [bit for clock in clocks if clock in module.ports for bit in module.bits(clock)]
    if not pending:
        raise CheckError(f"{top} has none of the clock ports {' '.join(clocks)}")
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for master, name, pin, pins in loads.get(net, []):
            if master in modules or not master.endswith(("_R", "_L", "_SL")) or SEQUENTIAL.match(master):
                continue
            if CLOCK_GATE.match(master) and pin != "CLK":
                continue
            cells.add(name)
            for out_pin in ("Y", "GCLK"):
                if out_pin in pins:
                    pending.extend(pins[out_pin])
    return cells


def components(def_path):
    with open(def_path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{def_path} has no COMPONENTS section")


def voltages(path, expected):
    """Worst voltage of each instance and rail from a sign-off ir/NET.voltage.csv, which must hold one row for
    each of the expected number of placed instances, so that a report cut at a line end is caught too."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rail = path.name.split(".")[0]
    worst = {}
    rows = 0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            raise CheckError(f"{path} has no Instance and Voltage columns")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: unreadable voltage {row['Voltage']!r}")
            drop = SUPPLY_V - volts if RAILS[rail] == "power" else volts
            name = row["Instance"].replace("\\", "")
            worst[name] = max(drop, worst.get(name, drop))
            rows += 1
    if rows != expected:
        raise CheckError(f"{path} holds {rows} rows for {expected} placed instances")
    return worst


def tile_rows(path, tiles):
    """The sign-off map's row of each tile instance: its location in um and its drop in volts."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rail = path.name.split(".")[0]
    rows = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = (row.get("Instance") or "").replace("\\", "")
            if name not in tiles:
                continue
            if name in rows:
                raise CheckError(f"{path}: more than one row for {name}")
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row for {name}")
            rows[name] = (x, y, SUPPLY_V - volts if RAILS[rail] == "power" else volts)
    missing = sorted(set(tiles) - set(rows))
    if missing:
        raise CheckError(f"{path} has no row for {', '.join(missing)}")
    return rows


def def_units(path):
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{path} gives no units")


def tile_placements(top_def):
    """Origin in um, orientation and outline of every fsched_tile instance in the top's DEF."""
    units = def_units(top_def)
    placed = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+fsched_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(top_def, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                placed[name.replace("\\", "")] = (int(x) / units, int(y) / units, orientation)
    if not placed:
        raise CheckError(f"{top_def} places no fsched_tile")
    return placed


def supply_pins(tile_def):
    """The tile's size in um and, for each rail, its supply pin shapes as (layer, x0, y0, x1, y1) in um."""
    units = def_units(tile_def)
    text = Path(tile_def).read_text(errors="replace")
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins:
        raise CheckError(f"{tile_def} has no DIEAREA or PINS section")
    size = ((int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units)
    shapes = {}
    for statement in pins.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in RAILS:
            continue
        for port in statement.split("+ PORT")[1:] or [statement]:
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place or place.group(3) != "N":
                raise CheckError(f"{tile_def}: a {name.group(1)} pin without a placement facing N")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.setdefault(name.group(1), []).append(
                    (layer, (origin[0] + int(x0)) / units, (origin[1] + int(y0)) / units,
                     (origin[0] + int(x1)) / units, (origin[1] + int(y1)) / units))
    for rail in RAILS:
        if not shapes.get(rail):
            raise CheckError(f"{tile_def} has no {rail} pin shape")
    return size, shapes


def placed_shape(shape, placement, size):
    layer, x0, y0, x1, y1 = shape
    x, y, orientation = placement
    width, height = size
    if orientation == "N":
        return layer, x + x0, y + y0, x + x1, y + y1
    if orientation == "FS":
        return layer, x + x0, y + height - y1, x + x1, y + height - y0
    if orientation == "S":
        return layer, x + width - x1, y + height - y1, x + width - x0, y + height - y0
    if orientation == "FN":
        return layer, x + width - x1, y + y0, x + width - x0, y + y1
    raise CheckError(f"tile orientation {orientation} is not handled")


def landings(path, layer, above):
    """Nodes of the pin layer that the sign-off's segment report joins to the layer above, with their current."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise CheckError(f"{path} is not a segment report with node locations and currents")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path}:{number}: expected two nodes and a current")
            if {row[0], row[3]} != {layer, above}:
                continue
            node = row[1:3] if row[0] == layer else row[4:6]
            try:
                point = (float(node[0]), float(node[1]))
                found[point] = found.get(point, 0.0) + abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable node or current")
    if not found:
        raise CheckError(f"{path} joins no {layer} node to {above}")
    return found


def percent(volts):
    return 100.0 * volts / SUPPLY_V


def worst_of(drops, names=None):
    chosen = [(drop, name) for name, drop in drops.items() if names is None or name in names]
    if not chosen:
        raise CheckError("no instance to judge")
    return max(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-netlist", help="in place of the tile's sign-off netlist")
    parser.add_argument("--top-netlist", help="in place of the top's sign-off netlist")
    parser.add_argument("--cells-out", help="folder for the lists of clock-tree cells of both levels")
    args = parser.parse_args()
    tile = Path(args.tile_signoff)
    top = Path(args.top_signoff)
    failed = False

    def verdict(label, value_pct, limit_pct, where):
        nonlocal failed
        state = "FAIL" if value_pct > limit_pct else "pass"
        failed |= value_pct > limit_pct
        print(f"{label:44} {value_pct:6.3f}% ({value_pct * SUPPLY_V * 10:5.2f} mV), limit {limit_pct}%: {state}, {where}")

    # TILE
    tile_worst = {}
    try:
        clock_cells = clock_tree_cells(args.tile_netlist or tile / "layout" / "final.v", "fsched_tile", ["clk"])
        print(f"fsched_tile: {len(clock_cells)} clock-tree cells")
        if args.cells_out:
            Path(args.cells_out).mkdir(parents=True, exist_ok=True)
            (Path(args.cells_out) / "fsched_tile_clock.txt").write_text("".join(f"{name}\n" for name in sorted(clock_cells)))
        for rail in RAILS:
            drops = voltages(tile / "ir" / f"{rail}.voltage.csv", components(tile / "layout" / "final.def"))
            all_drop, all_name = worst_of(drops)
            clock_drop, clock_name = worst_of(drops, clock_cells)
            tile_worst[rail] = (all_drop, clock_drop)
            verdict(f"tile {rail}, clock-tree cells", percent(clock_drop), TILE_CLOCK_PCT, clock_name)
            print(f"{'tile ' + rail + ', all cells':44} {percent(all_drop):6.3f}% ({all_drop * 1000:5.2f} mV), "
                  f"{percent(all_drop) / LEVEL_PCT * 100:.0f}% of the tile's {LEVEL_PCT}%, {all_name}")
    except (CheckError, NetlistError, OSError) as error:
        print(f"FAIL: tile: {error}")
        failed = True

    # FLAT SUMS
    # The top's map has one row for each tile, at the node where the solver joins every supply pin shape of
    # the tile, so that row is the top's drop at each of its pins. Every pin shape must be reached by the top's
    # straps in the segment report, or the row would not stand for it.
    try:
        top_netlist = args.top_netlist or top / "layout" / "final.v"
        tiles = {name for master, name, _ in parse(top_netlist)["fsched"].instances if master == "fsched_tile"}
        if not tiles:
            raise CheckError(f"no fsched_tile instance in {top_netlist}")
        top_clock_cells = clock_tree_cells(top_netlist, "fsched", ["clk", "clk_axi", "scan_clk"])
        print(f"fsched: {len(top_clock_cells)} clock-tree cells")
        if args.cells_out:
            Path(args.cells_out).mkdir(parents=True, exist_ok=True)
            (Path(args.cells_out) / "fsched_clock.txt").write_text("".join(f"{name}\n" for name in sorted(top_clock_cells)))
        placements = tile_placements(top / "layout" / "final.def")
        if set(placements) != tiles:
            raise CheckError("the top's DEF and netlist disagree on the tile instances")
        size, shapes = supply_pins(tile / "layout" / "final.def")
        print(f"{'tile':18} {'rail':4} {'pins':>4} {'landings':>8} {'top at pins':>11} {'tile all':>9} {'sum':>7} "
              f"{'tile clock':>10} {'sum':>7}  (% of {SUPPLY_V} V)")
        for rail in RAILS:
            if rail not in tile_worst:
                raise CheckError(f"no tile figures for {rail}")
            all_drop, clock_drop = tile_worst[rail]
            rows = tile_rows(top / "ir" / f"{rail}.voltage.csv", tiles)
            layers = {shape[0] for shape in shapes[rail]}
            if len(layers) != 1:
                raise CheckError(f"the tile's {rail} pins lie on more than one layer ({' '.join(sorted(layers))})")
            layer = layers.pop()
            above = f"M{int(layer[1:]) + 1}"
            nodes = landings(top / "ir" / f"{rail}.current.csv", layer, above)
            for name in sorted(tiles):
                x, y, pin_drop = rows[name]
                outline = placed_shape((layer, 0, 0, *size), placements[name], size)
                if not (outline[1] <= x <= outline[3] and outline[2] <= y <= outline[4]):
                    raise CheckError(f"the {rail} row of {name} lies outside the tile")
                fed = 0
                count = 0
                for shape in shapes[rail]:
                    _, x0, y0, x1, y1 = placed_shape(shape, placements[name], size)
                    inside = [point for point in nodes if x0 - 1e-3 <= point[0] <= x1 + 1e-3
                              and y0 - 1e-3 <= point[1] <= y1 + 1e-3]
                    count += len(inside)
                    fed += bool(inside)
                print(f"{name:18} {rail:4} {fed:2d}/{len(shapes[rail]):<2d}{count:8d} {percent(pin_drop):10.3f}% "
                      f"{percent(all_drop):8.3f}% {percent(pin_drop + all_drop):6.3f}% {percent(clock_drop):9.3f}% "
                      f"{percent(pin_drop + clock_drop):6.3f}%")
                if fed < len(shapes[rail]):
                    print(f"FAIL: {len(shapes[rail]) - fed} {rail} pin shapes of {name} meet no {above} strap")
                    failed = True
                for label, value, limit in (("all cells", pin_drop + all_drop, FLAT_ALL_PCT),
                                            ("clock-tree cells", pin_drop + clock_drop, FLAT_CLOCK_PCT)):
                    if percent(value) > limit:
                        print(f"FAIL: {name} {rail}, {label}: {percent(value):.3f}% over {limit}%")
                        failed = True
            worst = max(rows, key=lambda name: rows[name][2])
            pin_drop = rows[worst][2]
            verdict(f"flat {rail}, all cells (tile pins + tile)", percent(pin_drop + all_drop), FLAT_ALL_PCT, worst)
            verdict(f"flat {rail}, clock-tree cells (tile pins + tile)", percent(pin_drop + clock_drop),
                    FLAT_CLOCK_PCT, worst)
            verdict(f"flat {rail}, all cells at {MARGIN_POWER} x power", MARGIN_POWER * percent(pin_drop + all_drop),
                    FLAT_ALL_PCT * MARGIN_POWER, worst)
            verdict(f"flat {rail}, clock-tree cells at {MARGIN_POWER} x power",
                    MARGIN_POWER * percent(pin_drop + clock_drop), FLAT_CLOCK_PCT * MARGIN_POWER, worst)

            drops = voltages(top / "ir" / f"{rail}.voltage.csv", components(top / "layout" / "final.def"))
            own_drop, own_name = worst_of({n: d for n, d in drops.items() if n not in tiles})
            own_clock, own_clock_name = worst_of(drops, top_clock_cells)
            verdict(f"top {rail}, own cells", percent(own_drop), FLAT_ALL_PCT, own_name)
            verdict(f"top {rail}, own clock-tree cells", percent(own_clock), FLAT_CLOCK_PCT, own_clock_name)
            verdict(f"top {rail}, own cells at {MARGIN_POWER} x power", MARGIN_POWER * percent(own_drop),
                    FLAT_ALL_PCT * MARGIN_POWER, own_name)
            verdict(f"top {rail}, own clock-tree cells at {MARGIN_POWER} x power", MARGIN_POWER * percent(own_clock),
                    FLAT_CLOCK_PCT * MARGIN_POWER, own_clock_name)
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL: flat sums: {error}")
        failed = True

    print("FAIL: IR drop at clock-tree cells and flat sums" if failed else "PASS: IR drop at clock-tree cells and flat sums")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
