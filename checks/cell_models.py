import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL|SRAM))\b")
FLAVOUR_FOLDERS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def cell_groups(text, wanted):
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        if match.group(1) in wanted:
            end = group_end(text, match.end() - 1)
            yield match.group(1), text[match.end():end]


def subgroups(body, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        end = group_end(body, match.end() - 1)
        yield match.group(1).replace('"', "").strip(), body[match.end():end]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    text = function.replace("*", " & ").replace("+", " | ").replace("!", "~")
    text = re.sub(r"\b1\b", "1'b1", text)
    return re.sub(r"\b0\b", "1'b0", text)


def own_pins(body):
    """Pins of the cell itself, leaving out the pins of nested groups such as timing()."""
    pins = {}
    for name, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        pins[name] = {
            "direction": direction,
            "function": attribute(pin_body, "function"),
            "state_function": attribute(pin_body, "state_function"),
            "body": pin_body,
        }
    return pins


def model(name, body):
    pins = own_pins(body)
    ports = [(pin, data["direction"]) for pin, data in pins.items() if data["direction"] in ("input", "output")]
    lines = [f"module {name} (" + ", ".join(pin for pin, _ in ports) + ");"]
    for pin, direction in ports:
        lines.append(f"  {direction} {pin};")

    # SEQUENTIAL STATE
    for names, ff_body in subgroups(body, "ff"):
        state, inverse = [part.strip() for part in names.split(",")]
        clock = attribute(ff_body, "clocked_on")
        next_state = attribute(ff_body, "next_state")
        if not clock or not next_state or clock.startswith("!"):
            raise ValueError(f"{name}: flop form not handled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @(posedge {clock}) {state} <= {expression(next_state)};")

    if "clock_gating_integrated_cell" in body:
        clock = next(pin for pin, data in pins.items() if "clock_gate_clock_pin" in data["body"])
        enable = next(pin for pin, data in pins.items() if "clock_gate_enable_pin" in data["body"])
        test = [pin for pin, data in pins.items() if "clock_gate_test_pin" in data["body"]]
        opened = " | ".join([enable] + test)
        lines.append("  reg IQ;")
        lines.append(f"  always @* if (!{clock}) IQ = {opened};")

    # OUTPUTS
    for pin, data in pins.items():
        if data["direction"] != "output":
            continue
        function = data["function"] or data["state_function"]
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="netlists or RTL whose kit cells need models")
    args = parser.parse_args()

    wanted = set()
    for source in args.sources:
        path = Path(source)
        if not path.is_file():
            sys.exit(f"cell models: {source} is missing")
        wanted.update(CELL_NAME.findall(path.read_text(errors="replace")))
    if not wanted:
        sys.exit("cell models: no kit cell found in " + " ".join(args.sources))

    # LIBERTY OF EACH FLAVOUR
    library_folder = Path(args.platform) / "lib" / "NLDM"
    models = {}
    flavours = {cell.rsplit("_", 1)[1] for cell in wanted}
    for flavour in sorted(flavours):
        if flavour not in FLAVOUR_FOLDERS:
            sys.exit(f"cell models: no Liberty for flavour {flavour}")
        files = sorted(library_folder.glob(f"asap7sc7p5t_*_{FLAVOUR_FOLDERS[flavour]}_{args.corner}_nldm_*.lib*"))
        if not files:
            sys.exit(f"cell models: no {FLAVOUR_FOLDERS[flavour]} Liberty in {library_folder}")
        for library in files:
            for name, body in cell_groups(read_text(library), wanted):
                if PHYSICAL.match(name):
                    models[name] = f"module {name} ();\nendmodule"
                else:
                    models.setdefault(name, model(name, body))

    missing = sorted(wanted - set(models))
    if missing:
        sys.exit("cell models: not in the kit's Liberty: " + " ".join(missing))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"cell models: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
