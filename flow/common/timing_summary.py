import argparse
import csv
import hashlib
import json
import os
import re
import sys
from pathlib import Path

GROUPS = {
    "reg2reg": "register to register",
    "in2reg": "inputs to registers",
    "reg2out": "registers to outputs",
    "in2out": "inputs to outputs",
    "clock_gating": "clock-gating checks",
}
CHECKS = ("setup", "hold")
PATH_FIELDS = ("kind", "check", "first", "second", "wns", "tns", "failing", "start", "end")
TREE_FIELDS = ("kind", "clock", "registers", "insertion_min", "insertion_mean", "insertion_max", "skew",
               "timer_setup_skew", "timer_hold_skew", "tree_pins", "max_slew", "max_slew_pin")
SCALE = {"ps": 1.0, "ns": 1000.0}
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$", re.M)


class SessionError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"{where}: {text!r} is not a number")


# SESSION FILES
def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.is_file():
        raise SessionError(f"{path} is missing, so the session did not finish")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("unit\t") or not lines[-1].startswith("end\t"):
        raise SessionError(f"{path}: no unit line first or no end line last, so the file is cut short")
    unit = lines[0].split("\t")[1]
    if unit not in SCALE:
        raise SessionError(f"{path}: unknown time unit {unit!r}")
    scale = SCALE[unit]
    rows = lines[1:-1]
    if str(len(rows)) != lines[-1].split("\t")[1]:
        raise SessionError(f"{path}: {len(rows)} rows where the end line counts {lines[-1].split(chr(9))[1]}")

    paths, trees = [], []
    for number_, line in enumerate(rows, 2):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        if fields[0] in ("overall", "group", "clock", "other") and len(fields) == len(PATH_FIELDS):
            row = dict(zip(PATH_FIELDS, fields))
            if row["check"] not in CHECKS:
                raise SessionError(f"{where}: unknown check {row['check']!r}")
            row["wns"] = None if row["wns"] == "none" else number(row["wns"], where) * scale
            row["tns"] = number(row["tns"], where) * scale
            row["failing"] = int(number(row["failing"], where))
            paths.append(row)
        elif fields[0] == "tree" and len(fields) == len(TREE_FIELDS):
            row = dict(zip(TREE_FIELDS, fields))
            for key in TREE_FIELDS[2:-1]:
                row[key] = number(row[key], where) * (1.0 if key in ("registers", "tree_pins") else scale)
            trees.append(row)
        else:
            raise SessionError(f"{where}: cannot parse {line!r}")

    for check in CHECKS:
        found = {row["first"] for row in paths if row["kind"] == "group" and row["check"] == check}
        if found != set(GROUPS):
            raise SessionError(f"{path}: {check} groups {sorted(found)} where {sorted(GROUPS)} are due")
        if not [row for row in paths if row["kind"] == "overall" and row["check"] == check]:
            raise SessionError(f"{path}: no overall {check} row")
        if not [row for row in paths if row["kind"] == "clock" and row["check"] == check and row["wns"] is not None]:
            raise SessionError(f"{path}: no clock with a timed {check} path")
    if not trees:
        raise SessionError(f"{path}: no clock-tree row")
    return paths, trees


def check_reports(folder, paths):
    """Every group's full report must exist and open with the worst path of the summary."""
    for row in paths:
        if row["kind"] != "group":
            continue
        report = folder / f"{row['check']}_{row['first']}.rpt"
        if not report.is_file():
            raise SessionError(f"{report} is missing")
        slacks = SLACK_LINE.findall(report.read_text())
        if row["wns"] is None:
            if slacks:
                raise SessionError(f"{report} holds paths where the summary has none")
            continue
        if not slacks:
            raise SessionError(f"{report} holds no path, where the summary gives {row['wns']:.3f} ps")
        if abs(float(slacks[0]) - row["wns"]) > 0.002:
            raise SessionError(f"{report} opens with slack {slacks[0]}, the summary gives {row['wns']:.3f} ps")


def check_log(folder):
    log = folder / "session.log"
    if not log.is_file():
        raise SessionError(f"{log} is missing")
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if errors:
        raise SessionError(f"{log}: {errors[-1]}")


def read_loaded(folder):
    path = folder / "loaded.tsv"
    if not path.is_file():
        raise SessionError(f"{path} is missing")
    loaded = []
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            raise SessionError(f"{path}:{number_}: cannot parse {line!r}")
        loaded.append(tuple(fields))
    if not {"constraints", "parasitics"} <= {kind for kind, _ in loaded}:
        raise SessionError(f"{path} lists no constraints or no parasitics")
    return loaded


# SIGN-OFF FIGURES
def signoff_figures(path, mode, corner):
    figures = json.loads(Path(path).read_text()).get("figures", {})
    found = {}
    for check in CHECKS:
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            raise SessionError(f"{path} has no figure {key}")
        found[check] = float(figures[key]) * 1000.0
    return found


def show(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


# RUN RECORD
def write_excerpt(path, args, sessions, sources, verdict, shown):
    """A short copy of the summary for the run record, naming the layout and netlists it came from."""
    lines = [f"Generated by make timing-reports TIMING_RECORD={Path(path).parent} with {Path(__file__).name}; "
             "do not edit.", args.title, ""]
    if args.commit:
        lines.append(f"checkout {args.commit}")
    for level, report in sorted(dict(item.split("=", 1) for item in args.signoff).items()):
        lines.append(f"sign-off report of {level} {shown(str(Path(report).resolve()))} sha256 {sha256(report)[:16]}")
    for source, entry in sorted(sources.items()):
        if entry["kind"] in ("layout", "netlist") or (entry["kind"] == "library" and not shown(source).startswith("/")):
            lines.append(f"{entry['kind']} {shown(source)} sha256 {entry['sha256'][:16]}")
    lines += ["", "Worst slack (WNS) by group in ps; TNS and failing endpoints are summed over every group."]
    header = f"{'session':9} {'check':6} " + " ".join(f"{name:>12}" for name in GROUPS) \
        + f" {'every path':>10} {'TNS':>7} {'failing':>7}"
    lines.append(header)
    for name, paths, trees, figures in sessions:
        for check in CHECKS:
            groups = {row["first"]: row for row in paths if row["kind"] == "group" and row["check"] == check}
            overall = next(row for row in paths if row["kind"] == "overall" and row["check"] == check)
            lines.append(f"{name:9} {check:6} " + " ".join(f"{show(groups[group]['wns'], 2):>12}" for group in GROUPS)
                         + f" {show(overall['wns'], 2):>10} {overall['tns']:7.2f} {overall['failing']:7d}")
    lines += ["", "Worst slack by launching and capturing clock in ps, setup and hold."]
    for name, paths, trees, figures in sessions:
        pairs = {}
        for row in paths:
            if row["kind"] == "clock" and row["wns"] is not None:
                pairs.setdefault(f"{row['first']} to {row['second']}", {})[row["check"]] = row["wns"]
        lines.append(f"{name:9} " + ", ".join(f"{pair} {show(found.get('setup'), 2)} and {show(found.get('hold'), 2)}"
                                              for pair, found in pairs.items()))
    lines += ["", "Worst path of each session and check, and sign-off's figure for it in ps."]
    for name, paths, trees, figures in sessions:
        for check in CHECKS:
            overall = next(row for row in paths if row["kind"] == "overall" and row["check"] == check)
            beside = ", ".join(f"{level} {found[check]:.2f}" for level, found in figures.items())
            lines.append(f"{name:9} {check:6} {show(overall['wns'], 2):>8}  sign-off {beside}")
            lines.append(f"{'':17}{overall['start']} -> {overall['end']}")
    lines += ["", "Clock trees: insertion delay at register clock pins in ps, skew as max minus min, highest slew."]
    lines.append(f"{'session':9} {'clock':9} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} "
                 f"{'slew':>6}  at")
    for name, paths, trees, figures in sessions:
        for tree in trees:
            lines.append(f"{name:9} {tree['clock']:9} {int(tree['registers']):9d} {tree['insertion_min']:7.1f} "
                         f"{tree['insertion_mean']:7.1f} {tree['insertion_max']:7.1f} {tree['skew']:6.1f} "
                         f"{tree['max_slew']:6.1f}  {tree['max_slew_pin']}")
    lines += ["", verdict]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--sessions", nargs="+", required=True, metavar="FOLDER",
                        help="one folder a session, named MODE_CORNER")
    parser.add_argument("--signoff", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a sign-off report whose figures are printed beside each session")
    parser.add_argument("--compare", help="the level of --signoff that each session must match")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--root", default=".", help="paths below it are shown relative to it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--excerpt", help="a short copy of the summary for the run record")
    parser.add_argument("--commit", help="the checkout named in the short copy")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    signoffs = dict(item.split("=", 1) for item in args.signoff)
    root = os.path.abspath(args.root)
    build = os.path.realpath(os.path.join(root, "build"))

    def shown(path):
        if path.startswith(build + os.sep):
            return os.path.join("build", os.path.relpath(path, build))
        return os.path.relpath(path, root) if path.startswith(root + os.sep) else path

    failures = []
    text = [args.title, ""]
    csv_rows = []
    sources = {}
    read = []
    for folder in map(Path, args.sessions):
        mode, corner = folder.name.split("_")
        session = f"{mode} {corner}"
        try:
            check_log(folder)
            paths, trees = read_summary(folder)
            check_reports(folder, paths)
            loaded = read_loaded(folder)
            figures = {level: signoff_figures(report, mode, corner) for level, report in signoffs.items()}
        except (OSError, ValueError, SessionError) as error:
            failures.append(f"{session}: {error}")
            text += [f"{session}: FAIL, {error}", ""]
            continue

        # Inputs changed after the session no longer match its reports.
        finished = (folder / "summary.tsv").stat().st_mtime
        for kind, path in loaded:
            if not Path(path).is_file():
                failures.append(f"{session}: {kind} {path} is gone")
                continue
            if Path(path).stat().st_mtime > finished:
                failures.append(f"{session}: {kind} {shown(path)} changed after the session")
            entry = sources.setdefault(path, {"kind": kind, "sessions": []})
            entry["sessions"].append(folder.name)

        text.append(f"{session}")
        text.append(f"  {'check':6} {'group':22} {'WNS ps':>9} {'TNS ps':>9} {'failing':>7}  worst path")
        for row in paths:
            if row["kind"] == "group":
                label = GROUPS[row["first"]]
            elif row["kind"] == "clock":
                label = f"{row['first']} to {row['second']}"
            elif row["kind"] == "other":
                label = f"other: {row['first']}"
            else:
                label = "every path"
            ends = f"{row['start']} -> {row['end']}" if row["start"] else "no path"
            text.append(f"  {row['check']:6} {label:22} {show(row['wns'], 2):>9} {row['tns']:9.2f} "
                        f"{row['failing']:7d}  {ends}")
            csv_rows.append({"mode": mode, "corner": corner, "check": row["check"], "kind": row["kind"],
                             "group": label, "wns_ps": show(row["wns"], 3), "tns_ps": f"{row['tns']:.3f}",
                             "failing_endpoints": row["failing"], "worst_start": row["start"],
                             "worst_end": row["end"]})
            if row["kind"] == "other" and row["wns"] is not None:
                failures.append(f"{session}: {row['check']} paths outside the groups, in {row['first']}")
        text.append(f"  {'clock':10} {'registers':>9} {'insertion min/mean/max ps':>27} {'skew':>6} "
                    f"{'timer setup/hold skew':>22} {'max slew ps':>11}  at")
        for tree in trees:
            insertion = f"{tree['insertion_min']:.1f}/{tree['insertion_mean']:.1f}/{tree['insertion_max']:.1f}"
            skews = f"{tree['timer_setup_skew']:.1f}/{tree['timer_hold_skew']:.1f}"
            text.append(f"  {tree['clock']:10} {int(tree['registers']):9d} {insertion:>27} {tree['skew']:6.1f} "
                        f"{skews:>22} {tree['max_slew']:11.1f}  {tree['max_slew_pin']}")
            csv_rows.append({"mode": mode, "corner": corner, "check": "clock tree", "kind": "tree",
                             "group": tree["clock"], "registers": int(tree["registers"]),
                             "insertion_min_ps": f"{tree['insertion_min']:.3f}",
                             "insertion_mean_ps": f"{tree['insertion_mean']:.3f}",
                             "insertion_max_ps": f"{tree['insertion_max']:.3f}", "skew_ps": f"{tree['skew']:.3f}",
                             "timer_setup_skew_ps": f"{tree['timer_setup_skew']:.3f}",
                             "timer_hold_skew_ps": f"{tree['timer_hold_skew']:.3f}",
                             "clock_tree_pins": int(tree["tree_pins"]), "max_slew_ps": f"{tree['max_slew']:.3f}",
                             "max_slew_pin": tree["max_slew_pin"]})

        # SIGN-OFF AGREEMENT
        overall = {row["check"]: row["wns"] for row in paths if row["kind"] == "overall"}
        for level, found in figures.items():
            for check in CHECKS:
                gap = overall[check] - found[check]
                line = (f"  {check} {overall[check]:.2f} ps here, {found[check]:.2f} ps in sign-off of {level}, "
                        f"difference {gap:+.2f} ps")
                if level == args.compare:
                    if abs(gap) > args.tolerance_ps:
                        line += f": FAIL, more than {args.tolerance_ps:g} ps"
                        failures.append(f"{session}: worst {check} {overall[check]:.2f} ps against sign-off's "
                                        f"{found[check]:.2f} ps")
                    else:
                        line += f": within {args.tolerance_ps:g} ps"
                else:
                    line += ", not compared"
                text.append(line)
        text.append("")
        read.append((session, paths, trees, figures))

    # SOURCES
    with open(out / "sources.txt", "w") as listing:
        for path, entry in sorted(sources.items(), key=lambda item: (item[1]["kind"], item[0])):
            entry["sha256"] = sha256(path)
            listing.write(f"{entry['sha256']}  {entry['kind']:11}  {shown(path)}  {','.join(entry['sessions'])}\n")

    fields = ["mode", "corner", "check", "kind", "group", "wns_ps", "tns_ps", "failing_endpoints", "worst_start",
              "worst_end", "registers", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps",
              "timer_setup_skew_ps", "timer_hold_skew_ps", "clock_tree_pins", "max_slew_ps", "max_slew_pin"]
    with open(out / "summary.csv", "w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=fields)
        writer.writeheader()
        writer.writerows(csv_rows)

    if failures:
        text += ["FAIL:"] + [f"  {failure}" for failure in failures]
        verdict = f"FAIL: {len(failures)} problems, listed in {shown(str((out / 'summary.txt').resolve()))}"
    else:
        verdict = (f"PASS: {len(args.sessions)} sessions read in full"
                   + (f", worst setup and hold within {args.tolerance_ps:g} ps of sign-off" if args.compare
                      else ", not held to sign-off's figures"))
        text.append(verdict)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    if args.excerpt:
        write_excerpt(args.excerpt, args, read, sources, verdict, shown)
    print("\n".join(text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
