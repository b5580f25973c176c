import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 32.0
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def flavours(def_path):
    """Counts the placed logic cells of a DEF by flavour, leaving out taps, fill, decaps and macros."""
    counts = Counter()
    in_components = False
    statement = ""
    with open(def_path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not in_components:
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            master = words[2]
            match = STANDARD_CELL.match(master)
            if not match or PHYSICAL.match(master):
                continue
            if "PLACED" not in words and "FIXED" not in words:
                counts["unplaced"] += 1
                continue
            counts[match.group(1)] += 1
    raise ValueError(f"{def_path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    args = parser.parse_args()

    failed = False
    for name, def_path in args.level:
        if not Path(def_path).is_file():
            print(f"{name}: FAIL, {def_path} is missing")
            failed = True
            continue
        try:
            counts = flavours(def_path)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL, {error}")
            failed = True
            continue
        placed = counts["R"] + counts["L"] + counts["SL"]
        if placed == 0 or counts["unplaced"]:
            print(f"{name}: FAIL, {placed} placed and {counts['unplaced']} unplaced cells in {def_path}")
            failed = True
            continue
        share = 100.0 * counts["SL"] / placed
        verdict = "FAIL" if share > LIMIT_PCT else "pass"
        print(f"{name}: {verdict}, SLVT {share:.1f}% of {placed} placed cells (LVT {counts['L']}, "
              f"RVT {counts['R']}, SLVT {counts['SL']}), limit {LIMIT_PCT:.0f}%, from {def_path}")
        failed |= share > LIMIT_PCT
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
