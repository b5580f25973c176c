import argparse
import collections
import re
import sys

import klayout.db as db

SUPPLY_LAYERS = {"M8", "M9"}
LIBERTY_DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "bidirect": "INOUT", "inout": "INOUT"}
LISTED = 20


# VIEWS AS THE ROUTER READ THEM
def read_readback(path):
    view = {"pins": collections.defaultdict(list), "obstructions": {}, "liberty": {}, "library": None}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields[0] == "master":
                view["master"] = (fields[1], fields[2], int(fields[3]), int(fields[4]), int(fields[5]))
            elif fields[0] == "instance":
                view["instance"] = (fields[1], tuple(int(value) for value in fields[2:6]), int(fields[6]))
            elif fields[0] == "pin":
                name, direction, use, layer, edge = fields[1:6]
                view["pins"][name].append((direction, use, layer, edge, tuple(int(value) for value in fields[6:10])))
            elif fields[0] == "obstruction":
                view["obstructions"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] == "liberty":
                view["library"] = fields[1]
                view["liberty"][fields[2]] = LIBERTY_DIRECTIONS.get(fields[3], fields[3])
            else:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
    if "master" not in view or "instance" not in view:
        sys.exit(f"{path}: no master or instance line")
    return view


# CHECKED DEF
def orient(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orientation]


def read_def(path):
    layout = {"pins": {}, "supplies": collections.defaultdict(set), "uses": {}, "net_uses": {}}
    section = None
    statement = []
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            # Only the use of each net is taken from the NETS section, which is most of the file.
            if section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    layout["net_uses"][net] = "SIGNAL"
                if "+ USE" in line:
                    layout["net_uses"][net] = re.search(r"\+ USE (\w+)", line).group(1)
                if words[0] == "END" and words[1] == "NETS":
                    section = None
                continue
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(numbers)
            elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    handle_statement(layout, section, " ".join(statement))
                    statement = []
    return layout


def handle_statement(layout, section, text):
    if section == "PINS":
        name = text.split()[1]
        net = re.search(r"\+ NET (\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        shapes = []
        for port in re.split(r"\+ PORT", text):
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if not place:
                    sys.exit(f"DEF pin {name} has a shape without a placement")
                origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
                corners = [orient(int(x), int(y), orientation) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        layout["pins"][name] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", shapes,
                                net.group(1) if net else name)
    else:
        name = text.split()[1]
        use = re.search(r"\+ USE (\w+)", text)
        layout["uses"][name] = use.group(1) if use else "SIGNAL"
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)[^()]*((?:\( [-\d* ]+ \) ?)+)", text):
            if layer not in SUPPLY_LAYERS:
                continue
            coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            if len(coordinates) != 2:
                continue
            (xa, ya), (xb, yb) = coordinates
            xb = xa if xb == "*" else xb
            yb = ya if yb == "*" else yb
            xa, ya, xb, yb = int(xa), int(ya), int(xb), int(yb)
            half = int(width) // 2
            # Supply stripes end flush at their points, as the router writes them.
            if ya == yb:
                box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            else:
                box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
            layout["supplies"][name].add((layer, box))


# GDS
def read_layer_map(path):
    text = open(path).read()
    layers = {}
    for name, purpose, number, datatype in re.findall(r"'(M\d)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        layers[(name, purpose or "")] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"{path}: no metal layers in its layer map")
    return layers


def read_gds(path, layers, units):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * units

    def to_def(value):
        converted = value * scale
        if abs(converted - round(converted)) > 1e-6:
            sys.exit(f"{path}: coordinate {value} is off the DEF grid")
        return int(round(converted))

    boxes = collections.defaultdict(list)
    labels = collections.defaultdict(list)
    drawn = {}
    for (metal, purpose), (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if purpose == ".PIN":
            for shape in top.shapes(index).each():
                box = shape.bbox()
                boxes[metal].append(tuple(to_def(value) for value in (box.left, box.bottom, box.right, box.top)))
        elif purpose == ".LABEL":
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels[text.string].append((metal, text.x * scale, text.y * scale))
        elif metal in SUPPLY_LAYERS:
            drawn[metal] = db.Region(top.shapes(index)).merged()
    return {"boxes": boxes, "labels": labels, "drawn": drawn, "dbu": layout.dbu, "top": top.name}


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    return min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))


def main():
    parser = argparse.ArgumentParser(description="Compare the router's read-back of the hand-off LEF and Liberty "
                                                 "with the checked DEF and the GDS.")
    parser.add_argument("--readback", action="append", required=True, help="report of one read-back session")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--clock", action="append", default=[], help="a clock port, which the LEF must mark CLOCK")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    views = [read_readback(path) for path in args.readback]
    layout = read_def(args.def_file)
    gds = read_gds(args.gds, read_layer_map(args.layer_map), layout["units"])
    faults = []

    # MASTER
    lef = views[0]
    name, kind, width, height, units = lef["master"]
    for view in views[1:]:
        if view["master"] != lef["master"] or view["pins"] != lef["pins"]:
            faults.append(f"the LEF read differently in the session of {view['library']}")
    if units != layout["units"]:
        faults.append(f"LEF database units {units}, DEF {layout['units']}")
    if layout["die"] != (0, 0, width, height):
        faults.append(f"LEF size {width} x {height}, DEF die {layout['die']}")
    if kind != "BLOCK":
        faults.append(f"master class {kind}, not BLOCK")
    if gds["top"] != name:
        faults.append(f"GDS top cell {gds['top']}, LEF master {name}")
    for view in views:
        instance, box, terminals = view["instance"]
        if box != (0, 0, width, height) or terminals != len(view["pins"]):
            faults.append(f"instance of {name} in the session of {view['library']}: {box}, {terminals} terminals")

    # SIGNAL PINS
    supplies = {pin for pin, shapes in lef["pins"].items() if shapes[0][1] in ("POWER", "GROUND")}
    signals = set(lef["pins"]) - supplies
    sources = {"DEF": set(layout["pins"]), "GDS": set(gds["labels"])}
    for view in views:
        sources[f"Liberty {view['library']}"] = set(view["liberty"])
    for source, names in sources.items():
        for missing in sorted(signals - names)[:LISTED]:
            faults.append(f"pin {missing} is in the LEF and not in the {source}")
        for extra in sorted(names - signals)[:LISTED]:
            faults.append(f"pin {extra} is in the {source} and not in the LEF")
        if names != signals:
            faults.append(f"{len(signals)} signal pins in the LEF, {len(names)} in the {source}")

    for pin in args.clock:
        if pin not in signals:
            faults.append(f"clock pin {pin} is not a signal pin of the LEF")

    gds_boxes = {(metal, box) for metal, items in gds["boxes"].items() for box in items}
    by_edge = collections.Counter()
    by_direction = collections.Counter()
    by_use = collections.Counter()
    for pin in sorted(signals):
        shapes = lef["pins"][pin]
        if len(shapes) != 1:
            faults.append(f"pin {pin} has {len(shapes)} shapes in the LEF")
            continue
        direction, use, layer, edge, box = shapes[0]
        distance, nearest = edge_of(box, width, height)
        by_edge[(nearest, layer)] += 1
        by_direction[direction] += 1
        by_use[use] += 1
        if distance != 0:
            faults.append(f"pin {pin} lies {distance} units inside the {nearest} edge")
        if pin in layout["pins"]:
            # The LEF takes a pin's use from its net, which the DEF marks CLOCK where a clock tree starts. A
            # clock port feeds an input buffer, so its use is set for the LEF alone.
            def_direction, pin_use, def_shapes, net = layout["pins"][pin]
            def_use = layout["net_uses"].get(net, pin_use) if pin_use == "SIGNAL" else pin_use
            if pin in args.clock:
                def_use = "CLOCK"
            if def_shapes != [(layer, box)]:
                faults.append(f"pin {pin}: LEF {layer} {box} ({nearest}), DEF "
                              + ", ".join(f"{shape[0]} {shape[1]} ({edge_of(shape[1], width, height)[1]})" for shape in def_shapes))
            if def_direction != direction:
                faults.append(f"pin {pin}: direction {direction} in the LEF, {def_direction} in the DEF")
            if def_use != use:
                faults.append(f"pin {pin}: use {use} in the LEF, {def_use} in the DEF's pin and net")
        for view in views:
            if pin in view["liberty"] and view["liberty"][pin] != direction:
                faults.append(f"pin {pin}: direction {direction} in the LEF, {view['liberty'][pin]} in {view['library']}")
        if pin in gds["labels"]:
            if (layer, box) not in gds_boxes:
                faults.append(f"pin {pin}: no GDS pin shape on {layer} at {box}")
            for metal, x, y in gds["labels"][pin]:
                if metal != layer or not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    faults.append(f"pin {pin}: GDS label on {metal} at ({x:g}, {y:g}) is off its LEF shape on {layer} {box}")

    # SUPPLY PINS
    supply_rows = []
    for pin in sorted(supplies):
        shapes = lef["pins"][pin]
        use = shapes[0][1]
        lef_shapes = {(layer, box) for _, _, layer, _, box in shapes}
        def_shapes = layout["supplies"].get(pin, set())
        if layout["uses"].get(pin) != use:
            faults.append(f"supply pin {pin}: use {use} in the LEF, {layout['uses'].get(pin)} in the DEF")
        if lef_shapes != def_shapes:
            faults.append(f"supply pin {pin}: {len(lef_shapes)} shapes in the LEF, {len(def_shapes)} M8 and M9 "
                          f"straps in the DEF, {len(lef_shapes ^ def_shapes)} unmatched")
        uncovered = 0
        for layer, box in lef_shapes:
            region = db.Region(db.Box(*(round(value / units / gds["dbu"]) for value in box)))
            if layer not in gds["drawn"] or not (region - gds["drawn"][layer]).is_empty():
                uncovered += 1
        if uncovered:
            faults.append(f"supply pin {pin}: {uncovered} shapes not drawn in the GDS")
        for layer in sorted({shape[0] for shape in lef_shapes}):
            count = sum(1 for shape in lef_shapes if shape[0] == layer)
            supply_rows.append(f"  {pin:<4} {use:<7} {layer} {count:>4} shapes")
    unexpected = set(layout["uses"]) - supplies
    if unexpected:
        faults.append(f"special nets without a LEF supply pin: {', '.join(sorted(unexpected))}")

    # SUMMARY
    area = float(units) * units
    lines = [
        f"master {name}, class {kind}, {width / units} x {height / units} um, equal to the DEF die: "
        f"{'yes' if layout['die'] == (0, 0, width, height) else 'no'}",
        f"sessions: {', '.join(view['library'] for view in views)}, each with the technology and cell LEFs, "
        f"the hand-off LEF and that Liberty view alone",
        f"signal pins: {len(signals)} in the LEF, {len(layout['pins'])} in the DEF, {len(gds['labels'])} GDS labels, "
        + ", ".join(f"{len(view['liberty'])} in {view['library']}" for view in views),
        "  direction: " + ", ".join(f"{key} {value}" for key, value in sorted(by_direction.items())),
        "  use: " + ", ".join(f"{key} {value}" for key, value in sorted(by_use.items())),
        "  edge   layer  pins",
    ]
    lines += [f"  {edge:<6} {layer:<6} {count:>4}" for (edge, layer), count in sorted(by_edge.items())]
    lines.append("supply pins, against the DEF's M8 and M9 straps and the GDS:")
    lines += supply_rows
    lines.append("obstructions  layer  shapes  area um2")
    lines += [f"  {layer:<6} {count:>4} {total / area:>12.1f}" for layer, (count, total) in sorted(lef["obstructions"].items())]
    lines.append(f"result: {'PASS' if not faults else 'FAIL'}, {len(faults)} differences")
    lines += [f"  {fault}" for fault in faults]
    with open(args.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
