import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

SHA256 = re.compile(r"^[0-9a-f]{64}$")
KINDS = {"layout", "netlist", "parasitics", "constraints", "library"}
ROLES = {"layout": {"def", "gds", "layout", "netlist"}, "parasitics": {"parasitics"}, "sdc": {"sdc"}}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(messages):
    for message in messages:
        print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


# SIGN-OFF RUN
def configured_keys(config):
    with open(config, "rb") as source:
        settings = tomllib.load(source)
    keys = {f"files.{name}": path for name, path in settings.get("files", {}).items()}
    for mode in settings.get("mode", []):
        for path in mode.get("sdc", []):
            keys[f"mode {mode['name']} sdc"] = path
    return keys


def check_run(args):
    errors = []
    if not os.path.isfile(args.report):
        fail([f"{args.report} is missing, so run {args.run} cannot be checked"])
    with open(args.report) as source:
        report = json.load(source)
    for field in ("verdict", "version", "inputs"):
        if field not in report:
            errors.append(f"{args.report} has no {field}")
    if errors:
        fail(errors)
    if report["verdict"] != "PASS":
        errors.append(f"run {args.run} ({args.report}) has the verdict {report['verdict']}, not PASS")
    inputs = report["inputs"]

    # Every layout, netlist and constraint file that the configuration names must be among the sources.
    given = {key for _, key, _ in args.input}
    for item, key in configured_keys(args.config).items():
        if key not in given:
            errors.append(f"{args.config} names {key} as {item}, which the hand-off does not check")

    checked = []
    for role, key, path in args.input:
        if key not in inputs:
            errors.append(f"run {args.run} lists no input {key} (the {role})")
            continue
        if not os.path.isfile(path):
            errors.append(f"{path} is missing (the {role})")
            continue
        digest = sha256(path)
        if digest != inputs[key]:
            errors.append(f"{path} differs from the {role} that run {args.run} checked ({key}): "
                          f"sha256 {digest[:16]} against {inputs[key][:16]}")
            continue
        checked.append((role, digest, key, path))

    # Inputs that the hand-off does not gather are compared with the checkout and listed, not judged.
    changed = sorted(key for key, digest in inputs.items()
                     if key not in given and os.path.isfile(key) and sha256(key) != digest)
    absent = sorted(key for key in inputs if key not in given and not os.path.isfile(key))
    if errors:
        fail(errors)

    with open(args.record, "w") as record:
        print(f"run {args.level} {args.run} verdict {report['verdict']} version {report['version']} "
              f"report {sha256(args.report)}", file=record)
        for role, digest, key, path in checked:
            print(f"checked {args.level} {role} {digest} {key} {path}", file=record)
        for key in changed:
            print(f"changed {args.level} {key}", file=record)
        for key in absent:
            print(f"absent {args.level} {key}", file=record)
    print(f"run {args.run}: verdict PASS, {len(checked)} sources equal to its inputs")


# TIMING REPORTS
def read_records(paths):
    runs, checked, checkout = [], [], []
    for path in paths:
        with open(path) as record:
            for line in record:
                fields = line.split()
                if fields[0] == "run":
                    runs.append(fields)
                elif fields[0] == "checked":
                    checked.append(fields)
                else:
                    checkout.append(fields)
    return runs, checked, checkout


def check_timing(args):
    errors = []
    sources = os.path.join(args.folder, "sources.txt")
    if not os.path.isdir(args.folder):
        fail([f"{args.folder} is missing: run make timing-reports before the hand-off"])
    if not os.path.isfile(sources):
        fail([f"{sources} is missing, so the reports in {args.folder} cannot be traced to the signed-off layout"])
    reports = [name for name in os.listdir(args.folder) if name != "sources.txt"]
    if not reports:
        errors.append(f"{args.folder} holds no report beside sources.txt")

    # Known files: every checked input of the sign-off runs, and the files that the runs and the hand-off made
    # from them (the runs' own layout exports and parasitics, the hand-off's netlists and resolved constraints).
    _, checked, _ = read_records(args.record)
    known = {}
    for fields in checked:
        known.setdefault(fields[3], (fields[1], fields[2]))
    for level, role, path in args.known:
        if not os.path.isfile(path):
            fail([f"{path} is missing, so the timing reports cannot be traced to it"])
        known.setdefault(sha256(path), (level, role))
    kit = os.path.realpath(args.kit) + os.sep

    found = set()
    libraries = 0
    with open(sources) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            digest = fields[0].lower()
            if not SHA256.match(digest) or len(fields) < 2:
                errors.append(f"{sources} line {number} is not a sha256 and a path: {line.strip()}")
                continue
            # Lines are either a checksum and a path, or a checksum, a kind, a path and the sessions.
            kind, path = (fields[1], fields[2]) if fields[1] in KINDS and len(fields) > 2 else (None, fields[1])
            if digest in known:
                found.add(known[digest])
            elif kind == "library" and os.path.realpath(path).startswith(kit) and sha256(path) == digest:
                libraries += 1
            else:
                errors.append(f"{sources}: {kind or 'file'} {path} (sha256 {digest[:16]}) is none of the signed-off "
                              f"layouts, parasitics or constraints")

    for need in args.require:
        level, role = need.split(":")
        if not any(item[0] == level and item[1].split("_")[0] in ROLES[role] for item in found):
            errors.append(f"{sources} lists no signed-off {role} of {level}")
    if errors:
        fail(errors)
    print(f"{args.folder}: {len(found)} sources traced to the sign-off runs, {libraries} libraries of the kit")


# MANIFEST
def manifest(args):
    runs, checked, checkout = read_records(args.record)
    origins = {}
    with open(args.origins) as table:
        for line in table:
            if line.strip():
                path, origin = line.rstrip("\n").split("\t", 1)
                origins[path] = origin

    files = []
    for folder, _, names in os.walk(args.handoff):
        for name in names:
            path = os.path.relpath(os.path.join(folder, name), args.handoff)
            if path != "MANIFEST.txt":
                files.append(path)
    files.sort()
    untraced = [path for path in files if path not in origins and not path.startswith("logs/")]
    if untraced:
        fail([f"{path} has no recorded origin: it was left by an earlier hand-off, so remove it and run make "
              f"handoff again" for path in untraced])

    lines = [f"commit {args.commit}"]
    for fields in runs:
        level, name, verdict, version = fields[1], fields[2], fields[4], fields[6]
        lines.append(f"run {level} {name}: verdict {verdict}, sign-off version {version}, report.json sha256 {fields[8]}")
    lines.append("")
    lines.append("sources checked against the inputs of their sign-off run")
    for fields in checked:
        lines.append(f"{fields[3]} {fields[1]:<12} {fields[2]:<16} {fields[4]}")

    lines.append("")
    lines.append("other inputs of the sign-off runs against the checkout")
    for fields in checkout:
        state = "differs in the checkout" if fields[0] == "changed" else "is not in the checkout"
        lines.append(f"  {fields[1]} {fields[2]} {state}")
    if not checkout:
        lines.append("  every one equal")

    digests = {}
    for path in files:
        digests[path] = sha256(os.path.join(args.handoff, path))
    same = {}
    for path in files:
        if path.endswith(".spef"):
            same.setdefault(digests[path], []).append(path)
    notes = [paths for paths in same.values() if len(paths) > 1]
    if notes:
        lines.append("")
        lines.append("identical parasitics (one extraction rule set in the kit, so the corners share one SPEF)")
        for paths in notes:
            lines.append("  " + " = ".join(paths))

    lines.append("")
    lines.append("files: sha256, bytes, path, origin")
    for path in files:
        size = os.path.getsize(os.path.join(args.handoff, path))
        origin = origins.get(path, "log of the hand-off")
        lines.append(f"{digests[path]} {size:>12} {path}  {origin}")
    with open(os.path.join(args.handoff, "MANIFEST.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(files)} files listed in {os.path.join(args.handoff, 'MANIFEST.txt')}")


def main():
    parser = argparse.ArgumentParser(description="Checks and manifest of the hand-off views.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="check one sign-off run against the sources the hand-off takes")
    run.add_argument("--level", required=True)
    run.add_argument("--run", required=True, help="name of the sign-off run")
    run.add_argument("--report", required=True, help="report.json of the run")
    run.add_argument("--config", required=True, help="sign-off configuration of the level")
    run.add_argument("--input", nargs=3, action="append", default=[], metavar=("ROLE", "KEY", "FILE"),
                     help="a source, the key of report.json that it must equal, and the file")
    run.add_argument("--record", required=True)
    run.set_defaults(handler=check_run)

    timing = commands.add_parser("timing", help="check the sources of a timing-report folder")
    timing.add_argument("--folder", required=True)
    timing.add_argument("--require", action="append", required=True, metavar="LEVEL:ROLE",
                        help="a kind of source that must be listed: layout, parasitics or sdc of a level")
    timing.add_argument("--record", action="append", required=True, help="record of a checked sign-off run")
    timing.add_argument("--known", nargs=3, action="append", default=[], metavar=("LEVEL", "ROLE", "FILE"),
                        help="a file made from a checked one: layout, netlist, parasitics or sdc")
    timing.add_argument("--kit", required=True, help="folder of the kit, whose libraries are taken as they are")
    timing.set_defaults(handler=check_timing)

    listing = commands.add_parser("manifest", help="write MANIFEST.txt")
    listing.add_argument("--handoff", required=True)
    listing.add_argument("--record", action="append", required=True)
    listing.add_argument("--origins", required=True)
    listing.add_argument("--commit", required=True)
    listing.set_defaults(handler=manifest)

    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
