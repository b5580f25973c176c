import argparse
import statistics
import sys
from pathlib import Path

PERIOD_PS = {"clk_core": 1250.0, "clk_axi": 2500.0}
PORT_SPREAD_PCT = 5.0
PORT_SPREAD_PS = 30.0


def read_arrivals(path):
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected clock, port flag, arrival and instance")
        clock, port, arrival, instance = fields
        if "/" in instance:
            group = "tile registers"
            tile = instance.split("/", 1)[0]
        else:
            group = "top port registers" if port == "1" else "top other registers"
            tile = None
        groups.setdefault((clock, group), []).append(float(arrival))
        if tile:
            groups.setdefault((clock, "tile " + tile), []).append(float(arrival))
    if not groups:
        raise ValueError(f"{path} holds no register")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    failed = False
    for corner in args.corners:
        try:
            groups = read_arrivals(Path(args.flat) / f"func_{corner}" / "arrivals.tsv")
        except (OSError, ValueError) as error:
            print(f"FAIL: {corner}: {error}")
            failed = True
            continue
        print(f"func {corner}: clock arrival in ps {'registers':>10} {'mean':>8} {'min':>8} {'max':>8} {'spread':>8}")
        for (clock, group), times in sorted(groups.items()):
            mean = statistics.fmean(times)
            print(f"  {clock:9} {group:28} {len(times):8d} {mean:8.1f} {min(times):8.1f} {max(times):8.1f} "
                  f"{max(times) - min(times):8.1f}")
        ports = groups.get(("clk_core", "top port registers"))
        tiles = groups.get(("clk_core", "tile registers"))
        if ports and tiles:
            print(f"  clk_core insertion: tile registers {statistics.fmean(tiles) - statistics.fmean(ports):+.1f} ps "
                  f"from the port registers")
        for clock, period in PERIOD_PS.items():
            times = groups.get((clock, "top port registers"))
            if not times:
                print(f"  FAIL: no port register of {clock} found")
                failed = True
                continue
            mean = statistics.fmean(times)
            worst = max(abs(time - mean) for time in times)
            bound = min(PORT_SPREAD_PCT / 100 * period, PORT_SPREAD_PS)
            state = "FAIL" if worst > bound else "pass"
            failed |= worst > bound
            print(f"  {clock} port registers: furthest {worst:.1f} ps from their mean of {mean:.1f} ps, "
                  f"bound {bound:.1f} ps: {state}")
    print("FAIL: clock arrival across levels" if failed else "PASS: clock arrival across levels")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
