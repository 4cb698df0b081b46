#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

EDGES = ("west", "south", "east", "north")

# Ports, die and layers are read from the database inside OpenROAD's Python, then judged here.
PORT_DUMP = r'''
for bterm in block.getBTerms():
    facts["ports"][bterm.getName()] = {
        "direction": bterm.getIoType(), "use": bterm.getSigType(),
        "shapes": [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()]}
json.dump(facts, open(sys.argv[2], "w"))
'''
DUMP = r'''
import json, sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
facts = {"units": block.getDbUnitsPerMicron(), "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
         "layers": [], "ports": {}}
for layer in db.getTech().getLayers():
    if layer.getType() == "ROUTING":
        facts["layers"].append(layer.getName())
''' + PORT_DUMP


class Failure(Exception):
    pass


# LEF

def plain(name):
    """A port name without the escapes that a netlist with split bus ports puts in front of its brackets."""
    return name.replace("\\", "")


def read_lef(path):
    """The one macro of an abstract: name, class, size, pins with their shapes, and obstructions, in database units."""
    units = 1000
    macro = None
    pin = None
    section = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
            units = int(float(words[2]))
        elif keyword == "MACRO":
            if macro is not None:
                raise Failure(f"{path}:{number}: a second MACRO {words[1]}")
            macro = {"name": words[1], "class": None, "size": None, "pins": {}, "obstructions": []}
        elif macro is None:
            continue
        elif keyword == "CLASS" and pin is None and section is None:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "PIN":
            pin = {"name": plain(words[1]), "direction": None, "use": "SIGNAL", "shapes": []}
            section = "pin"
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section is not None:
            layer = words[1]
        elif keyword == "RECT" and section is not None:
            values = [float(word) for word in words[1:] if word not in (";", "MASK")]
            if len(values) != 4:
                raise Failure(f"{path}:{number}: RECT without four coordinates")
            box = [layer] + [round(value * units) for value in values]
            (pin["shapes"] if section == "pin" else macro["obstructions"]).append(box)
        elif keyword in ("POLYGON", "PATH"):
            raise Failure(f"{path}:{number}: {keyword} shapes are not read; the abstract should hold rectangles")
        elif keyword == "END":
            if section == "pin" and len(words) > 1 and plain(words[1]) == pin["name"]:
                macro["pins"][pin["name"]] = pin
                pin = None
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
    if macro is None:
        raise Failure(f"{path}: no MACRO")
    if macro["size"] is None:
        raise Failure(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


def covered(boxes, outline):
    """Area of the outline that the boxes cover, by a sweep over the x coordinates."""
    left, bottom, right, top = outline
    clipped = [(max(b[0], left), max(b[1], bottom), min(b[2], right), min(b[3], top)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0
    for low, high in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= low and b[2] >= high)
        length, end = 0, None
        for start, stop in spans:
            if end is None or start > end:
                length += stop - start
                end = stop
            elif stop > end:
                length += stop - end
                end = stop
        area += length * (high - low)
    return area


def edge_of(box, size):
    """The die edge that a pin shape touches, or None."""
    _, x0, y0, x1, y1 = box
    width, height = size
    touching = [edge for edge, hit in zip(EDGES, (x0 <= 0, y0 <= 0, x1 >= width, y1 >= height)) if hit]
    return touching[0] if len(touching) == 1 else None


# DATABASE

def read_database(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        facts = os.path.join(folder, "facts.json")
        open(script, "w").write(DUMP)
        try:
            run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, path, facts],
                                 capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"could not read {path} with openroad: {error}")
        if run.returncode != 0 or not os.path.exists(facts):
            raise Failure(f"openroad failed on {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        facts = json.load(open(facts))
    facts["ports"] = {plain(name): port for name, port in facts["ports"].items()}
    return facts


# CHECK

def check(arguments):
    lef = read_lef(arguments.lef)
    database = read_database(arguments.odb)
    faults = []
    notes = []

    # OUTLINE
    left, bottom, right, top = database["die"]
    if (left, bottom) != (0, 0):
        faults.append(f"the die does not start at the origin ({left}, {bottom}), which the abstract assumes")
    size = (right - left, top - bottom)
    if lef["class"] != "BLOCK":
        faults.append(f"MACRO {lef['name']} is of CLASS {lef['class']}, not BLOCK")
    if lef["size"] != size:
        faults.append(f"SIZE {lef['size'][0] / 1000:.3f} x {lef['size'][1] / 1000:.3f} um, the die is "
                      f"{size[0] / 1000:.3f} x {size[1] / 1000:.3f} um")
    notes.append(f"outline {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um")

    # PINS
    missing = sorted(set(database["ports"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(database["ports"]))
    if missing:
        faults.append(f"{len(missing)} ports have no pin in the abstract, e.g. {' '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} pins of the abstract are no port of the database, e.g. {' '.join(extra[:5])}")
    edges = collections.Counter()
    supply_shapes = 0
    for name in sorted(set(lef["pins"]) & set(database["ports"])):
        pin, port = lef["pins"][name], database["ports"][name]
        if (pin["direction"], pin["use"]) != (port["direction"], port["use"]):
            faults.append(f"{name}: {pin['direction']} {pin['use']} in the abstract, {port['direction']} "
                          f"{port['use']} in the database")
        shapes = sorted(map(tuple, pin["shapes"]))
        if not shapes:
            faults.append(f"{name}: no shape")
            continue
        if shapes != sorted(map(tuple, port["shapes"])):
            faults.append(f"{name}: shapes differ from the database's, e.g. {shapes[0]} against "
                          f"{sorted(map(tuple, port['shapes']))[:1]}")
        if port["use"] in ("POWER", "GROUND"):
            supply_shapes += len(shapes)
            continue
        sides = {edge_of(box, size) for box in shapes}
        if None in sides or len(sides) != 1:
            faults.append(f"{name}: not on exactly one die edge ({', '.join(map(str, shapes[:2]))})")
            continue
        edges[sides.pop()] += 1
    notes.append("signal pins by edge: " + ", ".join(f"{edge} {edges[edge]}" for edge in EDGES))
    notes.append(f"supply pins: {supply_shapes} shapes, each equal to the database's")

    # OBSTRUCTIONS
    # The rule: no route of the top crosses the block on any routing layer up to the block's own top layer.
    layers = database["layers"]
    if arguments.blocked_through not in layers:
        raise Failure(f"--blocked-through {arguments.blocked_through} is no routing layer of {arguments.odb}")
    blocked = layers[:layers.index(arguments.blocked_through) + 1]
    outline = (0, 0) + size
    outline_area = size[0] * size[1]
    for layer in layers:
        boxes = [tuple(box[1:]) for box in lef["obstructions"] if box[0] == layer]
        boxes += [tuple(box[1:]) for pin in lef["pins"].values() for box in pin["shapes"] if box[0] == layer]
        share = covered(boxes, outline) / outline_area
        if layer in blocked and share < 1.0:
            faults.append(f"{layer}: obstructions and pins cover {100 * share:.4f}% of the outline, not all of it")
        if layer not in blocked and any(box[0] == layer for box in lef["obstructions"]):
            faults.append(f"{layer}: obstructed, though the rule leaves it free for the top")
        notes.append(f"{layer}: {100 * share:.2f}% of the outline covered"
                     + (" (must be 100)" if layer in blocked else " (free for the top)"))
    for name, pin in lef["pins"].items():
        above = [box[0] for box in pin["shapes"] if box[0] not in blocked]
        if above:
            faults.append(f"{name}: a shape on {above[0]}, above the block's top layer {arguments.blocked_through}")

    print(f"abstract_lef: {arguments.lef} against {arguments.odb}, blocked through {arguments.blocked_through}")
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"abstract_lef: FAIL, {len(faults)} faults")
        return 1
    print("abstract_lef: PASS")
    return 0


# PIN MAP

def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def microns(value):
    return f"{value / 1000:,.2f}"


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def pitch_of(positions):
    steps = sorted({round(b - a) for a, b in zip(positions, positions[1:])})
    if not steps:
        return "-"
    if len(steps) == 1 or steps[-1] - steps[0] <= 10:
        return microns(steps[0])
    return f"{microns(steps[0])} to {microns(steps[-1])}"


def pin_rows(pins, size, source):
    """Signal pins grouped by bus, sorted by edge and position, as the rows of the pin map."""
    groups = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            raise Failure(f"{name} lies on no single die edge of {source}")
        vertical_edge = edge in ("west", "east")
        along = (box[2] + box[4]) // 2 if vertical_edge else (box[1] + box[3]) // 2
        extent = (box[4] - box[2], box[3] - box[1]) if vertical_edge else (box[3] - box[1], box[4] - box[2])
        bus, bit = bus_key(name)
        groups[bus].append((bit, edge, box[0], along, extent))

    rows = []
    for bus, group in groups.items():
        group.sort(key=lambda pin: (pin[0] is None, pin[0]))
        edges = {pin[1] for pin in group}
        layers = {pin[2] for pin in group}
        if len(edges) != 1:
            raise Failure(f"{bus} is split over the edges {' '.join(sorted(edges))}")
        edge = edges.pop()
        positions = [pin[3] for pin in group]
        sizes = " ".join(f"{width / 1000:g} x {depth / 1000:g}" for width, depth in sorted({pin[4] for pin in group}))
        name = bus if group[0][0] is None else f"{bus}[{max(p[0] for p in group)}:{min(p[0] for p in group)}]"
        rows.append((EDGES.index(edge), min(positions), [
            name, edge, " ".join(sorted(layers)), sizes, len(group), microns(positions[0]),
            microns(positions[-1]) if len(group) > 1 else "-", pitch_of(sorted(positions))]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in rows]


def supply_rows(pins):
    """Supply pin shapes as stripes by net, layer, direction and width."""
    supplies = collections.defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            for box in pin["shapes"]:
                supplies[(name, box[0])].append(box)
    rows = []
    for (name, layer), boxes in sorted(supplies.items(), key=lambda item: (item[0][1], item[0][0])):
        stripes = collections.defaultdict(set)
        for _, x0, y0, x1, y1 in boxes:
            if x1 - x0 >= y1 - y0:
                stripes[("horizontal", y1 - y0)].add(y0)
            else:
                stripes[("vertical", x1 - x0)].add(x0)
        for (direction, width), offsets in sorted(stripes.items()):
            offsets = sorted(offsets)
            steps = collections.Counter(b - a for a, b in zip(offsets, offsets[1:]))
            pitch = microns(steps.most_common(1)[0][0]) if steps else "-"
            rows.append([name, layer, direction, microns(width), len(offsets), microns(offsets[0]),
                         microns(offsets[-1]), pitch])
    return rows


PIN_HEADER = ["port", "edge", "layer", "pin size", "pins", "low bit", "high bit", "pitch"]
SUPPLY_HEADER = ["pin", "layer", "stripes", "width", "count", "first", "last", "pitch"]


def pin_map(arguments):
    lef = read_lef(arguments.lef)
    axis = {"west": "y", "east": "y", "south": "x", "north": "x"}
    print(f".. Written by scripts/abstract_lef.py pins from {arguments.lef}. Positions are pin centres along the "
          f"edge ({', '.join(f'{edge} {axis[edge]}' for edge in EDGES)}), sizes are along the edge by into the die, "
          f"supply stripes are given by their left or lower edges, all in um.")
    print()
    for line in table(PIN_HEADER, pin_rows(lef["pins"], lef["size"], arguments.lef)):
        print(line)
    print()
    for line in table(SUPPLY_HEADER, supply_rows(lef["pins"])):
        print(line)
    return 0


def main():
    parser = argparse.ArgumentParser(description="The block's abstract LEF: check it against the database and the "
                                                 "routing rule, or list its pins by edge.")
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="fail on a pin or obstruction that the database or the rule denies")
    checking.add_argument("--lef", required=True)
    checking.add_argument("--odb", required=True)
    checking.add_argument("--blocked-through", required=True, metavar="LAYER",
                          help="the highest layer that the block routes on; every layer up to it is closed to the top")
    listing = commands.add_parser("pins", help="the pin map by edge, and the supply pins, as tables")
    listing.add_argument("--lef", required=True)
    arguments = parser.parse_args()
    try:
        return check(arguments) if arguments.command == "check" else pin_map(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"abstract_lef: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
