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
MODES = {"func": "constraints/fsched/func.sdc", "shift": "constraints/fsched/shift.sdc"}
PORT_PATTERNS = "tm_* xb_* axi_*"


def liberty(platform, corner):
    folder = Path(platform) / "lib" / "NLDM"
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += sorted(folder.glob(f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*"))
    files.append(folder / "fakeram7_128x64.lib")
    return [str(path) for path in files]


def inputs(args, corner):
    """The files one session reads; a missing one is reported, never skipped."""
    tile = Path(args.tile_signoff)
    top = Path(args.top_signoff)
    return {
        "tile netlist": Path(args.tile_netlist) if args.tile_netlist else tile / "layout" / "final.v",
        "top netlist": Path(args.top_netlist) if args.top_netlist else top / "layout" / "final.v",
        "tile parasitics": tile / "parasitics" / f"{corner}.spef",
        "top parasitics": top / "parasitics" / f"{corner}.spef",
    }


# A flat session on the shared machine is capped, so that a session that grows stops alone.
def limit_memory(gigabytes):
    size = int(gigabytes * 2**30)
    resource.setrlimit(resource.RLIMIT_AS, (size, size))


def read_summary(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set (\w+) (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def run_session(args, mode, corner, cpu):
    folder = Path(args.out) / f"{mode}_{corner}"
    files = inputs(args, corner)
    result = {"mode": mode, "corner": corner, "folder": str(folder), "missing": []}
    for label, path in files.items():
        if not path.is_file():
            result["missing"].append(f"{label} ({path})")
    if not all(files[label].is_file() for label in ("tile netlist", "top netlist")):
        result["error"] = "cannot run without both netlists, missing " + ", ".join(result["missing"])
        return result

    stamp = folder / "result.json"
    sources = [path for path in files.values() if path.is_file()] + [SCRIPT, Path(MODES[mode])]
    if args.reuse and stamp.is_file() and all(stamp.stat().st_mtime > path.stat().st_mtime for path in sources):
        return json.loads(stamp.read_text())

    folder.mkdir(parents=True, exist_ok=True)
    spefs = []
    if files["top parasitics"].is_file():
        spefs += ["-", str(files["top parasitics"])]
    if files["tile parasitics"].is_file():
        spefs += ["fsched_tile", str(files["tile parasitics"])]
    environment = dict(os.environ,
                       FLAT_OUT=str(folder), FLAT_CORNER=corner, FLAT_TOP="fsched",
                       FLAT_LIBERTY=" ".join(liberty(args.platform, corner)),
                       FLAT_NETLISTS=f"{files['tile netlist']} {files['top netlist']}",
                       FLAT_SPEFS=" ".join(spefs), FLAT_SDC=MODES[mode])
    if mode == "func":
        environment.update(FLAT_ARRIVALS="1", FLAT_PORT_INPUTS=PORT_PATTERNS, FLAT_PORT_OUTPUTS=PORT_PATTERNS)
    (folder / "summary.tcl").unlink(missing_ok=True)
    start = time.time()
    with open(folder / "session.log", "w") as log:
        status = subprocess.run(["taskset", "-c", str(cpu), args.sta, "-no_splash", "-exit", str(SCRIPT)],
                                stdout=log, stderr=subprocess.STDOUT, env=environment,
                                preexec_fn=lambda: limit_memory(args.memory_gb)).returncode
    result["seconds"] = round(time.time() - start)
    if status != 0 or not (folder / "summary.tcl").is_file():
        log_text = (folder / "session.log").read_text(errors="replace")
        cause = f"ran out of its {args.memory_gb:g} GB" if "out of memory" in log_text else f"stopped (exit {status})"
        result["error"] = f"the timing session {cause}, see {folder / 'session.log'}"
        return result

    summary = read_summary(folder / "summary.tcl")
    scale = {"ps": 1.0, "ns": 1000.0}[summary["unit"]]
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "internal_setup_wns", "internal_hold_wns"):
        if summary.get(key, "") == "":
            result["error"] = f"the timing session gave no {key}, see {folder / 'session.log'}"
            return result
        result[key + "_ps"] = float(summary[key]) * scale
    result["annotated"] = int(summary["annotated"])
    if summary["missing"]:
        result["missing"].append(summary["missing"])
    stamp.write_text(json.dumps(result, indent=1))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", nargs="+", default=["func:SS", "func:FF", "shift:SS", "shift:FF"])
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-netlist", help="in place of the tile's sign-off netlist")
    parser.add_argument("--top-netlist", help="in place of the top's sign-off netlist")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--cpus", default="0,1", help="one session runs on each")
    parser.add_argument("--memory-gb", type=float, default=16.0, help="address space of each session")
    parser.add_argument("--reuse", action="store_true", help="keep a session whose inputs have not changed")
    parser.add_argument("--no-verdict", action="store_true", help="run the sessions without judging slack")
    args = parser.parse_args()

    cpus = args.cpus.split(",")
    sessions = [tuple(session.split(":")) for session in args.sessions]
    with ThreadPoolExecutor(max_workers=len(cpus)) as pool:
        results = list(pool.map(lambda item: run_session(args, *item[1], cpus[item[0] % len(cpus)]),
                                enumerate(sessions)))

    failed = False
    print("register to register, judged; all paths with ports, whose budgets the levels' sign-off judges, in brackets")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'hold WNS':>10} {'[setup WNS':>11} {'setup TNS':>10} "
          f"{'hold WNS':>9} {'hold TNS]':>10}  (ps)")
    for result in results:
        if "error" in result:
            print(f"{result['mode']:6} {result['corner']:6} FAIL: {result['error']}")
            failed = True
            continue
        print(f"{result['mode']:6} {result['corner']:6} {result['internal_setup_wns_ps']:10.1f} "
              f"{result['internal_hold_wns_ps']:10.1f} {result['setup_wns_ps']:11.1f} {result['setup_tns_ps']:10.1f} "
              f"{result['hold_wns_ps']:9.1f} {result['hold_tns_ps']:10.1f}")
        if result["missing"]:
            print(f"       FAIL: not annotated or not found: {'; '.join(result['missing'])}")
            failed = True
        if not args.no_verdict and min(result["internal_setup_wns_ps"], result["internal_hold_wns_ps"]) < 0:
            print(f"       FAIL: negative slack, paths in {result['folder']}/internal_setup.rpt and internal_hold.rpt")
            failed = True
    if not args.no_verdict:
        print("FAIL: flat timing" if failed else "PASS: flat timing, both modes at SS and FF")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
