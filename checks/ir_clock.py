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


def voltages(path):
    """Worst voltage of each instance and rail from a sign-off ir/NET.voltage.csv."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rail = path.name.split(".")[0]
    worst = {}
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
    if not worst:
        raise CheckError(f"{path} holds no pin")
    return worst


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
        for rail in RAILS:
            drops = voltages(tile / "ir" / f"{rail}.voltage.csv")
            all_drop, all_name = worst_of(drops)
            clock_drop, clock_name = worst_of(drops, clock_cells)
            tile_worst[rail] = (all_drop, clock_drop)
            verdict(f"tile {rail}, clock-tree cells", percent(clock_drop), TILE_CLOCK_PCT, clock_name)
            print(f"{'tile ' + rail + ', all cells':44} {percent(all_drop):6.3f}% ({all_drop * 1000:5.2f} mV), {all_name}")
    except (CheckError, NetlistError, OSError) as error:
        print(f"FAIL: tile: {error}")
        failed = True

    # FLAT SUMS
    # The top's drop at each tile's supply pins adds to the tile's own drop from its pins to its cells.
    try:
        top_netlist = args.top_netlist or top / "layout" / "final.v"
        tiles = {name for master, name, _ in parse(top_netlist)["fsched"].instances if master == "fsched_tile"}
        top_clock_cells = clock_tree_cells(top_netlist, "fsched", ["clk", "clk_axi", "scan_clk"])
        if not tiles:
            raise CheckError(f"no fsched_tile instance in {top_netlist}")
        for rail in RAILS:
            drops = voltages(top / "ir" / f"{rail}.voltage.csv")
            pin_drop, pin_name = worst_of(drops, tiles)
            if rail not in tile_worst:
                raise CheckError(f"no tile figures for {rail}")
            all_drop, clock_drop = tile_worst[rail]
            own_drop, own_name = worst_of({n: d for n, d in drops.items() if n not in tiles})
            own_clock, own_clock_name = worst_of(drops, top_clock_cells)
            print(f"{'top ' + rail + ', at tile pins':44} {percent(pin_drop):6.3f}% ({pin_drop * 1000:5.2f} mV), {pin_name}")
            verdict(f"flat {rail}, all cells (tile pins + tile)", percent(pin_drop + all_drop), FLAT_ALL_PCT, pin_name)
            verdict(f"flat {rail}, clock-tree cells (tile pins + tile)", percent(pin_drop + clock_drop),
                    FLAT_CLOCK_PCT, pin_name)
            verdict(f"top {rail}, own cells", percent(own_drop), FLAT_ALL_PCT, own_name)
            verdict(f"top {rail}, own clock-tree cells", percent(own_clock), FLAT_CLOCK_PCT, own_clock_name)
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL: flat sums: {error}")
        failed = True

    print("FAIL: IR drop at clock-tree cells and flat sums" if failed else "PASS: IR drop at clock-tree cells and flat sums")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
