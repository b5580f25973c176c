import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
OWN_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
NUMBER = r"([-+0-9.eE]+)"
GROUP_LINE = re.compile(r"^(\w+)\s+" + r"\s+".join([NUMBER] * 4) + r"\s+[0-9.]+%$")
INSTANCE_LINE = re.compile(r"^\s*" + r"\s+".join([NUMBER] * 4) + r"\s+(\S+)$")
CASE_ITEM = re.compile(r'^\s*"(\w+)"\s*:\s*run_\w+\(\);')
X_TIME = re.compile(rb"\(TX [1-9]")
TOP_REGIONS = ("west_strip", "east_strip", "south_strip", "channels")
TILE_HALVES = ("west_half", "east_half")
TILE_GROUPS = ("west_half/register", "west_half/clock", "west_half/logic",
               "east_half/register", "east_half/clock", "east_half/logic")


class CheckError(Exception):
    pass


# RUN LIST
def bench_runs(design, bench):
    """Runs named in the design's bench plusargs and in the bench's case list, in that order."""
    runs = []
    for plusarg in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", plusarg)
        if match and match.group(1) not in runs:
            runs.append(match.group(1))
    text = Path(bench).read_text()
    start = text.find("case (test)")
    end = text.find("endcase", start)
    if start < 0 or end < 0:
        raise CheckError(f"no case list of runs in {bench}")
    case_runs = [m.group(1) for line in text[start:end].splitlines() if (m := CASE_ITEM.match(line))]
    if not case_runs:
        raise CheckError(f"the case list in {bench} names no run")
    runs += [run for run in case_runs if run not in runs]
    return runs


# SIMULATION
def simulation(activity, run, release_ps, period_ns):
    log = activity / f"{run}.log"
    saif = activity / f"{run}.saif"
    for path in (log, saif):
        if not path.is_file():
            raise CheckError(f"{run}: {path} is missing")
    text = log.read_text(errors="replace")
    if "BENCH PASS" not in text:
        raise CheckError(f"{run}: the bench did not pass in {log}")
    start = re.search(r"^POWER WINDOW from (\d+) ps", text, re.M)
    end = re.search(r"^POWER WINDOW to (\d+) ps", text, re.M)
    if not start or not end:
        raise CheckError(f"{run}: no power window in {log}")
    if int(start.group(1)) != release_ps:
        raise CheckError(f"{run}: the first reset ends at {start.group(1)} ps, the activity starts at {release_ps} ps")

    with saif.open("rb") as handle:
        head = handle.read(4096).decode(errors="replace")
        body = head.encode() + handle.read()
    duration = re.search(r"\(DURATION (\d+)\)", head)
    if "(TIMESCALE 1 ps)" not in head or not duration:
        raise CheckError(f"{run}: no 1 ps timescale or duration in {saif}")
    expected = int(end.group(1)) - release_ps
    if abs(int(duration.group(1)) - expected) > 1:
        raise CheckError(f"{run}: the activity lasts {duration.group(1)} ps, the run {expected} ps after the reset")
    unknown = len(X_TIME.findall(body))
    if unknown:
        raise CheckError(f"{run}: {unknown} nets are unknown for part of the window in {saif}")
    return int(duration.group(1)) / (period_ns * 1000.0)


# POWER REPORTS
def power_report(path):
    """Groups in watts as (internal, switching, leakage, total), the annotation, and each listed instance."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    lines = path.read_text(errors="replace").splitlines()
    groups = {}
    instances = {}
    annotated = unannotated = None
    for line in lines:
        if match := GROUP_LINE.match(line):
            if match.group(1) in GROUPS:
                groups[match.group(1)] = tuple(float(match.group(k)) for k in range(2, 6))
        elif match := INSTANCE_LINE.match(line):
            instances[match.group(5)] = tuple(float(match.group(k)) for k in range(1, 5))
        elif match := re.match(r"^saif\s+(\d+)$", line):
            annotated = int(match.group(1))
        elif match := re.match(r"^unannotated\s+(\d+)$", line):
            unannotated = int(match.group(1))
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no line for {', '.join(missing)}")
    if annotated is None or unannotated is None:
        raise CheckError(f"{path}: no activity annotation")
    if annotated == 0 or unannotated != 0:
        raise CheckError(f"{path}: {annotated} pins annotated and {unannotated} not")
    parts = sum(groups[group][3] for group in GROUPS[:-1])
    if abs(parts - groups["Total"][3]) > 1e-6 * max(1.0, abs(groups["Total"][3])) + 1e-9:
        raise CheckError(f"{path}: the groups add up to {parts} W, the total is {groups['Total'][3]} W")
    return groups, annotated, instances


def cell_groups(path, fields_per_line=2):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != fields_per_line:
            raise CheckError(f"{path}: cannot read '{line}'")
        groups[" ".join(fields[:-1])] = float(fields[-1])
    if not groups:
        raise CheckError(f"{path} holds no cell group")
    return groups


def milliwatts(watts):
    return 1000.0 * watts


def level_figures(folder, run, scopes, annotations):
    figures = []
    for index in range(scopes):
        groups, annotated, instances = power_report(folder / f"{run}.{index}.rpt")
        annotations.add(annotated)
        figures.append((groups, instances, cell_groups(folder / f"{run}.{index}.groups"),
                        cell_groups(folder / f"{run}.{index}.sources", 4)))
    return figures


def region_total(cells, region):
    return sum(value for key, value in cells.items() if key.startswith(region + "/"))


# SIGN-OFF INSTANCE
def signoff_instance(design, scopes):
    """The tile scope that the tile's design description names for sign-off, as an index into scopes."""
    try:
        bench = json.loads(Path(design).read_text())["bench"]
        instance = bench["instance"]
        top = bench["top"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"no bench instance in {design}: {error}")
    # The activity's scopes separate some levels with a slash and others with a dot.
    wanted = f"{top}.{instance}"
    matches = [index for index, scope in enumerate(scopes) if scope.replace("/", ".") == wanted]
    if len(matches) != 1:
        raise CheckError(f"{design} names {instance}, which is none of the tile scopes {' '.join(scopes)}")
    return instance, matches[0]


def tile_label(scope):
    return scope.rsplit("/", 1)[-1].split(".")[0]


def signoff_power(report):
    try:
        return float(json.loads(Path(report).read_text())["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError):
        return None


# TABLES
def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(item).rjust(width) for item, width in zip(row, widths)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("runs")
    listing.add_argument("--design", required=True)
    listing.add_argument("--bench", required=True)
    report = commands.add_parser("report")
    report.add_argument("--design", required=True)
    report.add_argument("--bench", required=True)
    report.add_argument("--tile-design", required=True, help="the tile's design description, which names its instance")
    report.add_argument("--activity", required=True, type=Path)
    report.add_argument("--tile", required=True, type=Path)
    report.add_argument("--top", required=True, type=Path)
    report.add_argument("--tile-scopes", required=True, nargs="+", help="the tile instances, in the order read")
    report.add_argument("--sram", required=True, help="instance name of the SRAM in the top")
    report.add_argument("--sram-extra-mw", type=float, default=4.0)
    report.add_argument("--period-ns", type=float, default=1.25)
    report.add_argument("--release-ps", type=int, required=True)
    report.add_argument("--reference", default="virus")
    report.add_argument("--tile-signoff", required=True)
    report.add_argument("--top-signoff", required=True)
    report.add_argument("--out", required=True, type=Path)
    report.add_argument("--inputs", nargs="*", default=[], help="files whose checksums the table names")
    args = parser.parse_args()

    try:
        runs = bench_runs(args.design, args.bench)
        if args.command == "runs":
            print(" ".join(runs))
            return
        if args.reference not in runs:
            raise CheckError(f"the reference run {args.reference} is not a bench run")
        instance, named = signoff_instance(args.tile_design, args.tile_scopes)
        labels = [tile_label(scope) for scope in args.tile_scopes]
        tiles_count = len(args.tile_scopes)

        results = {}
        tile_annotations, top_annotations = set(), set()
        for run in runs:
            cycles = simulation(args.activity, run, args.release_ps, args.period_ns)
            tiles = level_figures(args.tile, run, tiles_count, tile_annotations)
            (top_groups, top_instances, top_cells, top_sources), = level_figures(args.top, run, 1, top_annotations)
            if args.sram not in top_instances:
                raise CheckError(f"{run}: no line for {args.sram} in the top's report")
            tile_totals = [groups["Total"][3] for groups, _, _, _ in tiles]
            for index, (groups, _, cells, _) in enumerate(tiles):
                halves = sum(region_total(cells, half) for half in TILE_HALVES)
                if abs(halves - tile_totals[index]) > 1e-6 * max(1.0, abs(tile_totals[index])) + 1e-9:
                    raise CheckError(f"{run} {labels[index]}: the halves add up to {halves} W, the total is "
                                     f"{tile_totals[index]} W")
            hottest = max(range(tiles_count), key=lambda index: tile_totals[index])
            own = [sum(top_groups[group][part] for group in OWN_GROUPS) for part in range(4)]
            regions = sum(region_total(top_cells, region) for region in TOP_REGIONS)
            if abs(regions - own[3]) > 1e-6 * max(1.0, abs(own[3])) + 1e-9:
                raise CheckError(f"{run}: the top's regions add up to {regions} W, its own cells to {own[3]} W")
            results[run] = {
                "cycles": cycles,
                "tile_mean": milliwatts(sum(tile_totals) / tiles_count),
                "tile_max": milliwatts(tile_totals[hottest]),
                "tile_hottest": hottest,
                "tile_totals": [milliwatts(value) for value in tile_totals],
                "tile_halves": [{half: milliwatts(region_total(cells, half)) for half in TILE_HALVES}
                                for _, _, cells, _ in tiles],
                "tile_parts": [milliwatts(value) for value in tiles[hottest][0]["Total"][:3]],
                "tile_cells": tiles[hottest][2],
                "tile_sources": [sources for _, _, _, sources in tiles],
                "top_own": milliwatts(own[3]),
                "top_own_parts": [milliwatts(value) for value in own[:3]],
                "sram": milliwatts(top_instances[args.sram][3]),
                "top_total": milliwatts(top_groups["Total"][3] + sum(tile_totals)) + args.sram_extra_mw,
                "top_cells": top_cells,
                "top_regions": {region: milliwatts(region_total(top_cells, region)) for region in TOP_REGIONS},
                "top_sources": top_sources,
            }
        # Every scope of a level is one netlist, so each reading must annotate the same pins.
        for level, annotations in (("tile", tile_annotations), ("top", top_annotations)):
            if len(annotations) != 1:
                raise CheckError(f"the {level}'s readings annotate different pin counts: {sorted(annotations)}")
    except (CheckError, OSError, ValueError) as error:
        sys.exit(f"power of the bench runs: FAIL, {error}")

    # FIGURES BY REGION
    # Every place where an IR figure is taken, in the order of the verdict table.
    def figures(result):
        values = {}
        for index, label in enumerate(labels):
            values[f"{label} west half"] = result["tile_halves"][index]["west_half"]
            values[f"{label} east half"] = result["tile_halves"][index]["east_half"]
            values[f"{label} total"] = result["tile_totals"][index]
        values["hottest tile"] = result["tile_max"]
        for region in TOP_REGIONS:
            values[f"top {region}"] = result["top_regions"][region]
        values["top own cells"] = result["top_own"]
        values["top total"] = result["top_total"]
        return values

    by_run = {run: figures(result) for run, result in results.items()}
    reference = results[args.reference]
    verdicts = []
    for figure, value in by_run[args.reference].items():
        above = sorted(((values[figure], run) for run, values in by_run.items()
                        if run != args.reference and values[figure] > value), reverse=True)
        others = [(values[figure], run) for run, values in by_run.items() if run != args.reference]
        highest, leader = max(others) if others else (0.0, "none")
        verdicts.append((figure, value, leader, highest, above))

    # CSV
    args.out.mkdir(parents=True, exist_ok=True)
    with (args.out / "power_runs.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "cycles", "tile_mean_mw", "tile_max_mw", "tile_max_instance",
                         "tile_max_internal_mw", "tile_max_switching_mw", "tile_max_leakage_mw",
                         "top_own_mw", "top_own_internal_mw", "top_own_switching_mw", "top_own_leakage_mw",
                         "sram_liberty_mw", "top_total_mw"])
        for run, result in results.items():
            writer.writerow([run, f"{result['cycles']:.1f}", f"{result['tile_mean']:.4f}", f"{result['tile_max']:.4f}",
                             labels[result["tile_hottest"]], *(f"{value:.4f}" for value in result["tile_parts"]),
                             f"{result['top_own']:.4f}", *(f"{value:.4f}" for value in result["top_own_parts"]),
                             f"{result['sram']:.4f}", f"{result['top_total']:.4f}"])
    with (args.out / "power_regions.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "region", "mw"])
        for run, values in by_run.items():
            for figure, value in values.items():
                writer.writerow([run, figure, f"{value:.4f}"])
    # Each cell's power charged to the register, port or cell at the head of its buffer chain.
    with (args.out / "power_sources.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "scope", "region", "kind", "source", "mw"])
        for run, result in results.items():
            scoped = [(scope, sources) for scope, sources in zip(args.tile_scopes, result["tile_sources"])]
            scoped.append(("top", result["top_sources"]))
            for scope, sources in scoped:
                for key, value in sorted(sources.items()):
                    region, kind, source = key.split(" ", 2)
                    if value != 0.0:
                        writer.writerow([run, scope, region, kind, source, f"{milliwatts(value):.5f}"])

    # TEXT TABLE
    lines = [f"Generated by make check-power-runs (checks/power_runs.py). Every bench run, final layouts at SS, "
             f"activity from the release of the first reset ({args.release_ps} ps) to the end. Power in mW. The top's "
             f"total is its own cells, the SRAM at its Liberty power plus {args.sram_extra_mw:g} mW, and the "
             f"{tiles_count} tiles of the same run.", ""]
    for path in args.inputs:
        shown = os.path.relpath(path)
        shown = os.path.abspath(path) if shown.startswith("..") else shown
        lines.append(f"input {shown} sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]}")
    lines += [""] if args.inputs else []
    rows = []
    for run, result in results.items():
        rows.append([run, f"{result['cycles']:.0f}", f"{result['tile_mean']:.3f}", f"{result['tile_max']:.3f}",
                     f"{result['top_own']:.3f}", f"{result['sram']:.3f}", f"{result['top_total']:.3f}"])
    lines += table(["run", "cycles", "tile mean", "tile max", "top own", "SRAM lib", "top total"], rows)

    tile_signoff = signoff_power(args.tile_signoff)
    top_signoff = signoff_power(args.top_signoff)
    lines += ["", f"Sign-off power of {args.reference}, for comparison only:",
              f"  tile: {'no figure' if tile_signoff is None else f'{tile_signoff:.3f}'} mW in sign-off, "
              f"{reference['tile_totals'][named]:.3f} mW at {instance} and {reference['tile_max']:.3f} mW max here",
              f"  top:  {'no figure' if top_signoff is None else f'{top_signoff:.3f}'} mW in sign-off, "
              f"{reference['top_total']:.3f} mW here"]

    lines += ["", "The top's own cells by region:"]
    lines += table(["run", *TOP_REGIONS, "own"], [
        [run, *(f"{result['top_regions'][region]:.3f}" for region in TOP_REGIONS), f"{result['top_own']:.3f}"]
        for run, result in results.items()])
    lines += ["", "The hottest tile of each run by half and kind:"]
    lines += table(["run", "tile", *TILE_GROUPS], [
        [run, labels[result["tile_hottest"]], *(f"{milliwatts(result['tile_cells'].get(group, 0.0)):.3f}"
                                                for group in TILE_GROUPS)]
        for run, result in results.items()])
    for title, pick in (("West half", lambda result, index: result["tile_halves"][index]["west_half"]),
                        ("East half", lambda result, index: result["tile_halves"][index]["east_half"]),
                        ("Total", lambda result, index: result["tile_totals"][index])):
        lines += ["", f"{title} of every tile instance, in the tile's own coordinates:"]
        lines += table(["run", *labels], [
            [run, *(f"{pick(result, index):.3f}" for index in range(tiles_count))] for run, result in results.items()])

    lines += ["", f"Every region against {args.reference}, with no tolerance (margin over the highest other run):"]
    lines += table(["region", args.reference, "highest other", "run", "margin", "verdict"], [
        [figure, f"{value:.3f}", f"{highest:.3f}", leader,
         f"{100.0 * (value - highest) / highest:+.1f}%" if highest > 0 else "n/a", "FAIL" if above else "pass"]
        for figure, value, leader, highest, above in verdicts])

    # VERDICT
    failures = []
    for figure, value, _, _, above in verdicts:
        if above:
            (highest, leader), rest = above[0], above[1:]
            also = f"; also above: {', '.join(run for _, run in rest)}" if rest else ""
            failures.append(f"{figure}: {leader} draws {highest:.3f} mW, more than {args.reference} at {value:.3f} mW"
                            f"{also}")
    hottest = reference["tile_hottest"]
    lines += ["", f"Sign-off instance of the tile ({args.tile_design}): {instance}, "
                  f"{reference['tile_totals'][named]:.3f} mW in {args.reference}; the hottest tile in "
                  f"{args.reference} is {labels[hottest]} at {reference['tile_max']:.3f} mW"]
    if reference["tile_totals"][named] < reference["tile_max"]:
        failures.append(f"{args.reference} loads the sign-off instance {instance} at "
                        f"{reference['tile_totals'][named]:.3f} mW, less than its hottest tile {labels[hottest]} "
                        f"at {reference['tile_max']:.3f} mW")

    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"power of the bench runs: {verdict}, {len(results)} runs, {len(verdicts)} regions, "
                 f"{args.reference} {'is not' if failures else 'is'} the highest in every region"
                 f"{'' if failures else ' and at the sign-off instance'}")
    (args.out / "power_runs.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
