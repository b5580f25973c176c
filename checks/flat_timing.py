import argparse
import json
import os
import re
import resource
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.tcl"
GROUP_SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "common" / "timing_report.tcl"
MODES = {"func": "constraints/fsched/func.sdc", "shift": "constraints/fsched/shift.sdc"}
PORT_PATTERNS = "tm_* xb_* axi_*"
GROUPS = {"register": "register to register", "input": "from inputs", "output": "to outputs"}
UNCERTAINTY_PS = {"setup": 40.0, "hold": 10.0}


# The flow's own set for each flavour. The platform holds newer SIMPLE views at FF and placeholder views of
# multi-bit flops as well, which the layouts never used, and a later read would take over their delays.
LIBRARY_FILES = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                 "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")


def liberty(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    files = [folder / ("asap7sc7p5t_" + name.format(vt=flavour, corner=corner))
             for flavour in ("LVT", "RVT", "SLVT") for name in LIBRARY_FILES]
    files.append(folder / "fakeram7_128x64.lib")
    return files


def inputs(args, corner):
    """The files one session reads; a missing one is reported, never skipped."""
    tile = Path(args.tile_signoff)
    top = Path(args.top_signoff)
    files = {
        "tile netlist": Path(args.tile_netlist) if args.tile_netlist else tile / "layout" / "final.v",
        "top netlist": Path(args.top_netlist) if args.top_netlist else top / "layout" / "final.v",
        "tile parasitics": tile / "parasitics" / f"{corner}.spef",
        "top parasitics": top / "parasitics" / f"{corner}.spef",
    }
    files.update((f"library {path.name}", path) for path in liberty(args.platform, corner))
    return files


# A flat session on the shared machine is capped, so that a session that grows stops alone.
def limit_memory(gigabytes):
    size = int(gigabytes * 2**30)
    resource.setrlimit(resource.RLIMIT_AS, (size, size))


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (.*)$", line)
        if not match:
            raise ValueError(f"{path}: unexpected line {line!r}")
        values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_references(path):
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: expected clock, pin, arrival, mean and register count")
        clock, pin, arrival, mean, count = fields
        references[clock] = {"pin": pin, "arrival": float(arrival), "mean": float(mean), "registers": int(count)}
    if not references:
        raise ValueError(f"{path} names no reference")
    return references


def least_uncertainty(reports, scale):
    """The smallest clock uncertainty over every clocked path in the reports; a path without one is an error."""
    least = None
    for report in reports:
        blocks = report.read_text().split("Startpoint:")[1:]
        if not blocks:
            raise ValueError(f"{report} holds no path")
        for block in blocks:
            group = re.search(r"^Path Group: (.*)$", block, re.M)
            if not group:
                raise ValueError(f"{report}: a path without its group")
            if group.group(1).strip() == "path delay":
                continue
            found = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:inter-)?clock uncertainty$", block, re.M)
            if not found:
                raise ValueError(f"{report}: a path of {group.group(1).strip()} without clock uncertainty")
            value = abs(float(found.group(1))) * scale
            least = value if least is None else min(least, value)
    if least is None:
        raise ValueError(f"no clocked path in {', '.join(str(report) for report in reports)}")
    return least


def run_session(args, mode, corner, cpu):
    folder = Path(args.out) / f"{mode}_{corner}"
    files = inputs(args, corner)
    result = {"mode": mode, "corner": corner, "folder": str(folder), "missing": []}
    for label, path in files.items():
        if not path.is_file():
            result["missing"].append(f"{label} ({path})")
    needed = [label for label in files if "parasitics" not in label]
    if not all(files[label].is_file() for label in needed):
        result["error"] = "cannot run without its netlists and libraries, missing " + ", ".join(result["missing"])
        return result

    # A kept session must have read exactly these files, none of them changed since.
    stamp = folder / "result.json"
    sdc = [MODES[mode]] + args.add_sdc
    sources = [str(path) for path in files.values() if path.is_file()] + [str(SCRIPT)] + sdc
    if args.groups:
        sources.append(str(GROUP_SCRIPT))
    if args.reuse and stamp.is_file() and (not args.groups or (folder / "summary.tsv").is_file()):
        kept = json.loads(stamp.read_text())
        if kept.get("sources") == sources and all(stamp.stat().st_mtime > Path(path).stat().st_mtime
                                                  for path in sources):
            return kept

    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    spefs = []
    if files["top parasitics"].is_file():
        spefs += ["-", str(files["top parasitics"])]
    if files["tile parasitics"].is_file():
        spefs += ["fsched_tile", str(files["tile parasitics"])]
    environment = dict(os.environ,
                       FLAT_OUT=str(folder), FLAT_CORNER=corner, FLAT_TOP="fsched",
                       FLAT_LIBERTY=" ".join(str(path) for path in liberty(args.platform, corner)),
                       FLAT_NETLISTS=f"{files['tile netlist']} {files['top netlist']}",
                       FLAT_SPEFS=" ".join(spefs), FLAT_SDC=" ".join(sdc))
    if mode == "func":
        environment.update(FLAT_ARRIVALS="1", FLAT_PORT_INPUTS=PORT_PATTERNS, FLAT_PORT_OUTPUTS=PORT_PATTERNS)
    if args.groups:
        environment.update(FLAT_GROUPS="1")
    for name in ("summary.tcl", "references.tsv", "summary.tsv", "loaded.tsv"):
        (folder / name).unlink(missing_ok=True)
    start = time.time()
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(["taskset", "-c", str(cpu), args.sta, "-no_splash", "-exit", str(SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment,
                                preexec_fn=lambda: limit_memory(args.memory_gb)).returncode
    result["seconds"] = round(time.time() - start)
    log_text = (folder / "session.log").read_text(errors="replace")
    errors = [line.strip() for line in log_text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors or not (folder / "summary.tcl").is_file():
        cause = f"ran out of its {args.memory_gb:g} GB" if "out of memory" in log_text else f"stopped (exit {status})"
        result["error"] = f"the timing session {cause}, see {folder / 'session.log'}"
        if errors:
            result["error"] += f": {errors[-1]}"
        return result

    try:
        summary = read_summary(folder / "summary.tcl")
        result["references"] = read_references(folder / "references.tsv")
        scale = {"ps": 1.0, "ns": 1000.0}[summary["unit"]]
        result["annotated"] = int(summary["annotated"])
    except (OSError, ValueError, KeyError) as error:
        result["error"] = f"the timing session left no readable summary: {error}"
        return result
    for reference in result["references"].values():
        reference["arrival"] *= scale
        reference["mean"] *= scale
    for group in GROUPS:
        for check in ("setup", "hold"):
            key = f"{group}_{check}"
            if summary.get(key, "") == "":
                result["error"] = f"the timing session found no {GROUPS[group]} path for {check}, see {folder}"
                return result
            result[key + "_ps"] = float(summary[key]) * scale
    for key in ("all_setup", "all_hold", "setup_tns", "hold_tns"):
        try:
            result[key + "_ps"] = float(summary[key]) * scale
        except (KeyError, ValueError):
            result["error"] = f"the timing session gave no {key}, see {folder / 'summary.tcl'}"
            return result
    try:
        for check in ("setup", "hold"):
            reports = [folder / f"{check}.rpt"] + [folder / f"{group}_{check}.rpt" for group in GROUPS]
            result[f"{check}_uncertainty_ps"] = least_uncertainty(reports, scale)
    except (OSError, ValueError) as error:
        result["error"] = f"the timing reports cannot be read: {error}"
        return result
    if summary["missing"]:
        result["missing"].append(summary["missing"])
    result["sources"] = sources
    stamp.write_text(json.dumps(result, indent=1))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", default=["func:SS", "func:FF", "shift:SS", "shift:FF"])
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-netlist", help="in place of the tile's sign-off netlist")
    parser.add_argument("--top-netlist", help="in place of the top's sign-off netlist")
    parser.add_argument("--add-sdc", nargs="+", default=[], metavar="SDC",
                        help="constraints read after the mode's own, for a trial")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--cpus", default="0,1", help="one session runs on each, as a list or ranges (0-3)")
    parser.add_argument("--memory-gb", type=float, default=16.0, help="address space of each session")
    parser.add_argument("--reuse", action="store_true", help="keep a session whose inputs have not changed")
    parser.add_argument("--no-verdict", action="store_true", help="run the sessions without judging slack")
    parser.add_argument("--groups", action="store_true",
                        help="also write the timing reports by path group, clock pair and clock tree")
    args = parser.parse_args()

    cpus = []
    for item in args.cpus.split(","):
        first, _, last = item.partition("-")
        cpus += [str(cpu) for cpu in range(int(first), int(last or first) + 1)]
    sessions = [tuple(session.split(":")) for session in args.sessions]
    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        results = list(pool.map(lambda item: run_session(args, *item[1], cpus[item[0] % len(cpus)]),
                                enumerate(sessions)))

    failed = False
    print("worst slack in ps; port budgets count from the top's own reference below")
    print(f"{'mode':6} {'corner':6} {'check':6} " + " ".join(f"{label:>22}" for label in GROUPS.values())
          + f" {'every path':>11} {'TNS':>8}")
    for result in results:
        if "error" in result:
            print(f"{result['mode']:6} {result['corner']:6} FAIL: {result['error']}")
            failed = True
            continue
        for check in ("setup", "hold"):
            worst = result[f"all_{check}_ps"]
            print(f"{result['mode']:6} {result['corner']:6} {check:6} "
                  + " ".join(f"{result[f'{group}_{check}_ps']:22.1f}" for group in GROUPS)
                  + f" {worst:11.1f} {result[f'{check}_tns_ps']:8.1f}")
            if not args.no_verdict and (worst < 0 or result[f"{check}_tns_ps"] < 0):
                print(f"       FAIL: negative {check} slack, paths in {result['folder']}/*{check}.rpt")
                failed = True
        least = {check: result[f"{check}_uncertainty_ps"] for check in UNCERTAINTY_PS}
        print(f"       uncertainty on every reported clocked path: setup at least {least['setup']:.1f} ps, "
              f"hold at least {least['hold']:.1f} ps")
        for check, limit in UNCERTAINTY_PS.items():
            if least[check] < limit:
                print(f"       FAIL: {check} uncertainty below the specification's {limit:.0f} ps")
                failed = True
        for clock, reference in sorted(result["references"].items()):
            print(f"       {clock} counts from {reference['pin']} at {reference['arrival']:.1f} ps, "
                  f"the mean of {reference['registers']} top registers being {reference['mean']:.1f} ps")
        if result["missing"]:
            print(f"       FAIL: not annotated or not found: {'; '.join(result['missing'])}")
            failed = True
    if not args.no_verdict:
        print("FAIL: flat timing" if failed else "PASS: flat timing, every path in both modes at SS and FF")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
