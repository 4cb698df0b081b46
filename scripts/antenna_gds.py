#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import resource
import subprocess
import sys
import tempfile
import time

STAGES = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
CUTS = {"mcon", "via", "via2", "via3", "via4"}
METALS = [stage for stage in STAGES if stage not in CUTS]

# GDS LAYERS (sky130A)
DRAWING = {"li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
           "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20)}
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
DIFF = (65, 20)
POLY = (66, 20)
LICON = (66, 44)
# placement outlines: prBoundary, DEF die area
OUTLINES = [(236, 0), (235, 4)]

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
PINS_LISTED = 5
ODB_TIMEOUT = 3600


class Failure(Exception):
    pass


def log(message):
    print(f"antenna_gds: {message}", file=sys.stderr, flush=True)


# RULES
def parse_pwl(text, where):
    points = [(float(x), float(y)) for x, y in re.findall(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)", text)]
    if not points:
        raise Failure(f"{where}: no points in PWL ( {text.strip()} )")
    if any(b[0] < a[0] for a, b in zip(points, points[1:])):
        raise Failure(f"{where}: PWL diffusion areas do not rise")
    return points


def read_rules(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    bodies = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        bodies.setdefault(match.group(1), match.group(2))
    rules = {}
    for stage in STAGES:
        body = bodies.get(stage)
        if body is None:
            raise Failure(f"{path}: no LAYER {stage}")
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        wanted = "CUT" if stage in CUTS else "ROUTING"
        if not kind or kind.group(1) != wanted:
            raise Failure(f"{path}: layer {stage} is not of TYPE {wanted}")
        keyword = "ANTENNADIFFAREARATIO" if stage in CUTS else "ANTENNADIFFSIDEAREARATIO"
        ratio = re.search(rf"\b{keyword}\s+(?:PWL\s*\((.*?)\)\s*;|({NUMBER})\s*;)", body, re.S)
        if not ratio:
            raise Failure(f"{path}: no {keyword} on layer {stage}")
        if ratio.group(1) is not None:
            points = parse_pwl(ratio.group(1), f"{path} {stage} {keyword}")
        else:
            points = [(0.0, float(ratio.group(2)))]
        rule = {"kind": "cut" if stage in CUTS else "side", "keyword": keyword, "pwl": points}
        if stage not in CUTS:
            thickness = re.search(rf"\bTHICKNESS\s+({NUMBER})\s*;", body)
            if not thickness or float(thickness.group(1)) <= 0:
                raise Failure(f"{path}: no THICKNESS on layer {stage}")
            rule["thickness"] = float(thickness.group(1))
        rules[stage] = rule
    return rules


def allowed_ratio(points, diffusion):
    # Past the last point the last slope goes on, as in OpenROAD.
    if len(points) == 1 or diffusion <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diffusion <= x1 and x1 > x0:
            return y0 + (y1 - y0) * (diffusion - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    if x1 <= x0:
        return y1
    return y1 + (y1 - y0) * (diffusion - x1) / (x1 - x0)


def needed_diffusion(points, ratio):
    """Least joined diffusion in um2 whose allowed ratio reaches ratio, None if none does."""
    if points[0][1] >= ratio:
        return 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 >= ratio:
            return x0
        if y1 >= ratio:
            return x1 if x1 <= x0 else x0 + (ratio - y0) * (x1 - x0) / (y1 - y0)
    if len(points) < 2:
        return None
    (x0, y0), (x1, y1) = points[-2], points[-1]
    if x1 <= x0 or y1 <= y0:
        return None
    return x1 + (ratio - y1) * (x1 - x0) / (y1 - y0)


# LAYOUT
def load_layout(path, top_name):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Failure(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top cells, give --top")
        top = tops[0]
    return layout, top


def top_pins(layout, top):
    """(metal, point) of each pin shape and label of the top cell."""
    found = []
    for metal in METALS:
        number = DRAWING[metal][0]
        for datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text():
                    found.append((metal, shape.text.trans.disp))
                elif shape.is_box() or shape.is_polygon() or shape.is_path():
                    piece = shape.polygon.decompose_trapezoids()[0]
                    found.append((metal, piece.bbox().center()))
    return found


def cell_outlines(layout):
    """Placement outline of each cell: its boundary, else its bounding box."""
    layers = [layout.find_layer(*spec) for spec in OUTLINES]
    outlines = {}
    for cell in layout.each_cell():
        outline = cell.bbox()
        for layer in layers:
            if layer is not None and not cell.bbox(layer).empty():
                outline = cell.bbox(layer)
                break
        outlines[cell.name] = outline
    return outlines


class Layers:
    def __init__(self, layout, top, dss):
        import klayout.db as kdb
        self.kdb = kdb

        def region(*specs):
            found = None
            for spec in specs:
                index = layout.find_layer(*spec)
                if index is None:
                    continue
                part = kdb.Region(top.begin_shapes_rec(index), dss)
                found = part if found is None else found + part
            if found is None:
                found = kdb.Region(top.begin_shapes_rec(layout.layer(*specs[0])), dss)
            return found

        def texts(spec):
            index = layout.find_layer(*spec)
            return kdb.Texts(top.begin_shapes_rec(index), dss) if index is not None else None

        # device layers
        # Tie cells (conb_1) join HI and LO to the supply through poly, so their nets carry the supply's diffusion.
        self.poly = region(POLY)
        diff = region(DIFF)
        self.gate = self.poly & diff
        self.diffusion = diff - self.poly
        self.licon = region(LICON)

        # metal and cut layers
        self.stage = {}
        self.labels = {}
        for stage in STAGES:
            number, datatype = DRAWING[stage]
            if stage in CUTS:
                self.stage[stage] = region((number, datatype))
            else:
                self.stage[stage] = region((number, datatype), (number, PIN_DATATYPE))
                self.labels[stage] = texts((number, LABEL_DATATYPE))


# EXTRACTION
# The routing vias stay cells: flattened into the top they made the met4 extraction of the placed block five times
# slower (191 s against 40 s).
def extract(dss, layers, metal):
    """Nets of the wafer once metal is etched, with the next via layer's cuts attached to that metal.

    A cut joins only the metal below it until the metal above is made, so the metal's nets and those of the cuts
    above it are the same, and one extraction serves both stages."""
    kdb = layers.kdb
    l2n = kdb.LayoutToNetlist(dss)
    l2n.threads = 1
    l2n.include_floating_subcircuits = True
    l2n.register(layers.poly, "poly")
    l2n.register(layers.gate, "gate")
    l2n.register(layers.diffusion, "diffusion")
    l2n.register(layers.licon, "licon")
    for region in (layers.poly, layers.gate, layers.diffusion):
        l2n.connect(region)
    l2n.connect(layers.gate, layers.poly)
    l2n.connect(layers.poly, layers.licon)
    l2n.connect(layers.diffusion, layers.licon)
    below = layers.licon
    for stage in stages_of(metal, True):
        region = layers.stage[stage]
        l2n.register(region, stage)
        l2n.connect(below, region)
        if stage not in CUTS:
            l2n.connect(region)
            if layers.labels[stage] is not None:
                l2n.register(layers.labels[stage], stage + "_label")
                l2n.connect(region, layers.labels[stage])
        below = region
    l2n.extract_netlist()
    return l2n


def stages_of(metal, below=False):
    """The metal and the cut layer above it, or every layer up to that cut."""
    index = STAGES.index(metal)
    return STAGES[:index + 2] if below else STAGES[index:index + 2]


def net_areas(l2n, netlist, regions):
    """{cell index: {cluster id: [area per region]}} in dbu2, each net with its subcircuits' nets."""
    layout = l2n.internal_layout()
    indexes = [l2n.layer_of(region) for region in regions]
    values = {}
    for circuit in netlist.each_circuit_bottom_up():
        cell = layout.cell(circuit.cell_index)
        local = [not cell.shapes(index).is_empty() for index in indexes]
        table = {}
        for net in circuit.each_net():
            sums = [l2n.shapes_of_net(net, region, False).area() if has else 0
                    for region, has in zip(regions, local)]
            for ref in net.each_subcircuit_pin():
                child = ref.subcircuit().circuit_ref()
                below = values[child.cell_index]
                if not below:
                    continue
                inner = child.net_for_pin(ref.pin_id())
                found = below.get(inner.cluster_id) if inner is not None else None
                if found:
                    sums = [a + b for a, b in zip(sums, found)]
            if any(sums):
                table[net.cluster_id] = sums
        values[circuit.cell_index] = table
    return values


# MEASUREMENT
class Design:
    """What every extraction shares: the layout, its rules, its top-level pins and the cells' outlines."""

    def __init__(self, layout, top, rules):
        self.layout = layout
        self.top = top
        self.rules = rules
        self.dbu = layout.dbu
        self.outlines = cell_outlines(layout)
        self.pins = top_pins(layout, top)


class Extraction:
    def __init__(self, design):
        import klayout.db as kdb
        self.kdb = kdb
        self.design = design
        self.dbu = design.dbu
        self.dss = kdb.DeepShapeStore()
        self.dss.threads = 1
        self.layers = Layers(design.layout, design.top, self.dss)

    def run(self, metal):
        start = time.time()
        self.placements = {}
        l2n = extract(self.dss, self.layers, metal)
        extracted = time.time() - start
        result = self.measure(l2n, metal)
        result["seconds"] = {"extraction": extracted, "measurement": time.time() - start - extracted}
        result["peak_memory_gb"] = peak_memory_gb()
        del l2n
        return result

    def measure(self, l2n, metal):
        netlist = l2n.netlist()
        top = netlist.circuit_by_cell_index(l2n.internal_top_cell().cell_index())
        if top is None:
            raise Failure(f"{metal}: no circuit for the top cell")
        layers = self.layers

        # gate and joined diffusion
        areas = net_areas(l2n, netlist, [layers.gate, layers.diffusion])
        if not any(any(values[0] for values in table.values()) for table in areas.values()):
            raise Failure("no gate (poly over diff) in the layout")

        # nets at top-level pins
        ported = set()
        for pin_metal, point in self.design.pins:
            if STAGES.index(pin_metal) <= STAGES.index(metal):
                net = l2n.probe_net(layers.stage[pin_metal], point)
                if net is not None and net.circuit().cell_index == top.cell_index:
                    ported.add(net.cluster_id)

        # ratios
        stages = stages_of(metal)
        counts = {stage: {"nets": 0, "cell_nets": 0, "violations": 0, "worst": 0.0} for stage in stages}
        violations = []
        area_scale = self.dbu ** 2
        for circuit in netlist.each_circuit():
            table = areas.get(circuit.cell_index)
            if not table:
                continue
            is_top = circuit.cell_index == top.cell_index
            for net in circuit.each_net():
                values = table.get(net.cluster_id)
                if not values or not values[0]:
                    continue
                gate = values[0] * area_scale
                diffusion = values[1] * area_scale
                for stage in stages:
                    rule = self.design.rules[stage]
                    shapes = l2n.shapes_of_net(net, layers.stage[stage], True)
                    if rule["kind"] == "cut":
                        antenna = shapes.area() * area_scale
                    else:
                        antenna = shapes.perimeter() * self.dbu * rule["thickness"]
                    if not antenna:
                        continue
                    ratio = antenna / gate
                    allowed = allowed_ratio(rule["pwl"], diffusion)
                    count = counts[stage]
                    count["nets" if is_top else "cell_nets"] += 1
                    if is_top:
                        count["worst"] = max(count["worst"], ratio / allowed)
                    if ratio <= allowed:
                        continue
                    placements, path = (1, []) if is_top else self.root_placements(circuit, net)
                    if not placements:
                        continue
                    count["worst"] = max(count["worst"], ratio / allowed)
                    count["violations"] += 1
                    violations.append(self.describe(l2n, areas, circuit, net, path, stage, {
                        "layer": stage, "kind": rule["kind"], "ratio": ratio, "allowed": allowed,
                        "gate_area": gate, "diffusion_area": diffusion, "antenna_area": antenna,
                        "excess": ratio / allowed, "needed_diffusion": needed_diffusion(rule["pwl"], ratio),
                        "top_pin": is_top and (bool(net.name) or net.cluster_id in ported),
                        "placements": placements}))
        result = {"metal": metal, "counts": counts, "violations": violations}
        if metal == METALS[0]:
            result["gate_area"] = layers.gate.area() * area_scale
        return result

    def root_placements(self, circuit, net):
        """Placements in which a net of a cell is not joined to its parent's nets, and the path to one of them."""
        pins = [ref.pin_id() for ref in net.each_pin()]
        total = 0
        path = None
        for ref in circuit.each_ref():
            if any(ref.net_for_pin(pin) is not None for pin in pins):
                continue
            count, above = self.placements_of(ref.circuit())
            if count:
                total += count
                if path is None:
                    path = above + [ref]
        return total, path or []

    def placements_of(self, circuit):
        known = self.placements.get(circuit.cell_index)
        if known is not None:
            return known
        refs = list(circuit.each_ref())
        total = 0 if refs else 1
        path = None
        for ref in refs:
            count, above = self.placements_of(ref.circuit())
            total += count
            if path is None and count:
                path = above + [ref]
        self.placements[circuit.cell_index] = (total, path or [])
        return self.placements[circuit.cell_index]

    def describe(self, l2n, areas, circuit, net, path, stage, record):
        trans = self.kdb.DCplxTrans()
        for ref in path:
            trans = trans * ref.trans
        first = next(iter(l2n.shapes_of_net(net, self.layers.gate, True).each()), None)
        box = first.bbox() if first is not None else l2n.shapes_of_net(net, self.layers.stage[stage], True).bbox()
        point = trans * box.center().to_dtype(self.dbu)
        record["x"] = round(point.x, 3)
        record["y"] = round(point.y, 3)
        record["cell"] = circuit.name if path else None
        record["net"] = None
        record["klayout_net"] = net.expanded_name()
        record["instance"] = self.placement(path[0]) if path else None
        pins = []
        if not path:
            for ref in net.each_subcircuit_pin():
                child = ref.subcircuit().circuit_ref()
                values = areas.get(child.cell_index)
                if not values:
                    continue
                inner = child.net_for_pin(ref.pin_id())
                values = values.get(inner.cluster_id) if inner is not None else None
                if not values:
                    continue
                pin = ref.pin().name() or (inner.name if inner is not None else "")
                pins.append(dict(self.placement(ref.subcircuit()), pin=pin, gate=bool(values[0])))
            pins.sort(key=lambda entry: not entry["gate"])
        record["pins"] = pins
        return record

    def placement(self, subcircuit):
        trans = subcircuit.trans
        name = subcircuit.circuit_ref().name
        outline = self.design.outlines.get(name)
        placed = trans * outline.to_dtype(self.dbu) if outline is not None else None
        corner = placed.p1 if placed is not None else trans.disp
        centre = placed.center() if placed is not None else trans.disp
        angle = round(trans.angle) % 360
        orient = f"m{angle // 2}" if trans.is_mirror() else f"r{angle}"
        return {"master": name, "orient": orient, "x": round(trans.disp.x * 1000), "y": round(trans.disp.y * 1000),
                "corner_x": round(corner.x * 1000), "corner_y": round(corner.y * 1000),
                "centre_x": round(centre.x * 1000), "centre_y": round(centre.y * 1000)}


# WORKERS
# Each extraction runs in a process of its own, one KLayout thread each: the netlist extractor used one core
# whatever LayoutToNetlist.threads said. The costliest extractions, with every layer, go first.
ORDER = list(reversed(METALS))
WORKER = {}


def run_in_worker(metal):
    if "extraction" not in WORKER:
        WORKER["extraction"] = Extraction(WORKER["design"])
    return WORKER["extraction"].run(metal)


def measure_all(design, processes):
    results = []
    if processes <= 1:
        extraction = Extraction(design)
        for metal in ORDER:
            results.append(extraction.run(metal))
            report_progress(results[-1])
        return results

    # The workers are forked after the layout is read, so they share it. A worker that dies (out of memory, a
    # crash in KLayout) breaks the pool and stops the run, where a multiprocessing.Pool would wait for ever.
    import concurrent.futures
    import multiprocessing
    WORKER["design"] = design
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(min(processes, len(ORDER)), mp_context=context) as pool:
        futures = [pool.submit(run_in_worker, metal) for metal in ORDER]
        try:
            for future in concurrent.futures.as_completed(futures):
                results.append(future.result())
                report_progress(results[-1])
        except concurrent.futures.process.BrokenProcessPool as error:
            raise Failure(f"an extraction process died: {error}")
    return results


def report_progress(result):
    seconds = result["seconds"]
    counts = ", ".join(f"{stage} {count['nets']} nets {count['violations']} over"
                       for stage, count in result["counts"].items())
    log(f"{result['metal']}: extraction {seconds['extraction']:.0f} s, measurement {seconds['measurement']:.0f} s, "
        f"{counts}, worker peak memory {result['peak_memory_gb']:.1f} GB")


def peak_memory_gb():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2


# NAMING
ODB_NAMES = """
import json, sys
import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
queries = json.load(open(sys.argv[2]))
masters = {query["master"] for query in queries}
exact = {(query["master"], query["orient"], query["x"], query["y"]): query["key"] for query in queries}
# KLayout orientation names
orients = {"R0": "r0", "R90": "r90", "R180": "r180", "R270": "r270", "MX": "m0", "MXR90": "m45", "MY": "m90",
           "MYR90": "m135"}
found = {}
# unmatched instances in 10 um squares
grid = {}
step = 10 * units


def describe(inst):
    terms = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None:
            terms[iterm.getMTerm().getName()] = net.getName().replace("\\\\", "")
    return {"name": inst.getName().replace("\\\\", ""), "terms": terms}


for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master not in masters:
        continue
    offset = inst.getTransform().getOffset()
    orient = orients.get(str(inst.getOrient()), str(inst.getOrient()))
    key = exact.get((master, orient, round(offset[0] * 1000 / units), round(offset[1] * 1000 / units)))
    if key is not None:
        found[key] = describe(inst)
        continue
    box = inst.getBBox()
    for column in range(box.xMin() // step, box.xMax() // step + 1):
        for row in range(box.yMin() // step, box.yMax() // step + 1):
            grid.setdefault((column, row), []).append(inst)
for query in queries:
    if query["key"] in found:
        continue
    x = round(query["centre_x"] * units / 1000)
    y = round(query["centre_y"] * units / 1000)
    for inst in grid.get((x // step, y // step), []):
        box = inst.getBBox()
        if inst.getMaster().getName() == query["master"] and box.xMin() <= x <= box.xMax() \\
                and box.yMin() <= y <= box.yMax():
            found[query["key"]] = describe(inst)
            break
json.dump(found, open(sys.argv[3], "w"))
"""


def names_from_odb(path, queries, work):
    script = os.path.join(work, "odb_names.py")
    request = os.path.join(work, "odb_queries.json")
    answer = os.path.join(work, "odb_names.json")
    open(script, "w").write(ODB_NAMES)
    json.dump(queries, open(request, "w"))
    try:
        run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "1", script, path, request,
                              answer], capture_output=True, text=True, timeout=ODB_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"could not read {path} with openroad: {error}")
    if run.returncode != 0 or not os.path.exists(answer):
        raise Failure(f"openroad failed on {path}: {(run.stdout + run.stderr)[-1500:]}")
    return json.load(open(answer))


def names_from_def(path, queries):
    units = 1000.0
    components = {}
    nets = {}
    section = None
    current = None
    collecting = False
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(" + NUMBER +
                                     r")\s+(" + NUMBER + r")\s*\)", statement, re.S)
                    if match:
                        name, master, x, y = match.groups()
                        key = (master, round(float(x) * 1000 / units), round(float(y) * 1000 / units))
                        components[key] = name.replace("\\", "")
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1].replace("\\", "")
                    nets.setdefault(current, [])
                    collecting = True
                    line = line.split("-", 1)[1].split(None, 1)[1] if len(words) > 2 else ""
                if current is not None and collecting:
                    part = re.split(r"[+;]", line, 1)
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", part[0]):
                        nets[current].append((inst.replace("\\", ""), pin.replace("\\", "")))
                    if len(part) > 1:
                        collecting = False
    terms = {}
    for net, pairs in nets.items():
        for inst, pin in pairs:
            terms.setdefault(inst, {})[pin] = net
    found = {}
    for query in queries:
        name = components.get((query["master"], query["corner_x"], query["corner_y"]))
        if name is not None:
            found[query["key"]] = {"name": name, "terms": terms.get(name, {})}
    return found


def name_violations(violations, odb_path, def_path, work):
    queries = {}
    for violation in violations:
        entries = list(violation["pins"])
        if violation["instance"]:
            entries.append(violation["instance"])
        for entry in entries:
            key = f"{entry['master']} {entry['orient']} {entry['x']} {entry['y']}"
            entry["key"] = key
            queries[key] = {name: entry[name] for name in ("key", "master", "orient", "x", "y", "corner_x", "corner_y",
                                                           "centre_x", "centre_y")}
    if not queries:
        return 0
    if odb_path:
        found = names_from_odb(odb_path, list(queries.values()), work)
    else:
        found = names_from_def(def_path, list(queries.values()))
    unnamed = 0
    for violation in violations:
        net_names = []
        for entry in violation["pins"]:
            match = found.get(entry["key"])
            entry["instance"] = match["name"] if match else None
            if match and entry["pin"] in match["terms"]:
                net_names.append(match["terms"][entry["pin"]])
        if violation["instance"]:
            match = found.get(violation["instance"]["key"])
            violation["instance"]["instance"] = match["name"] if match else None
        violation["net"] = net_names[0] if net_names else None
        if len(set(net_names)) > 1:
            violation["net_mismatch"] = sorted(set(net_names))
        if not violation["net"] and not (violation["instance"] and violation["instance"]["instance"]):
            unnamed += 1
    return unnamed


# REPORT
def pin_text(entry):
    instance = entry.get("instance") or f"{entry['master']}@({entry['x'] / 1000:.3f},{entry['y'] / 1000:.3f})"
    return f"{instance}/{entry['pin'] or '?'}"


def violation_line(violation):
    kind = "cut" if violation["kind"] == "cut" else "side"
    if violation["cell"]:
        inside = violation["instance"]
        owner = f"{inside['instance']} ({inside['master']})" if inside.get("instance") else inside["master"]
        name = f"in {owner}: net {violation['klayout_net']} of cell {violation['cell']}, " \
               f"{violation['placements']} placements"
        pins = ""
    else:
        name = f"net {violation['net'] or '?'}" + (" [top pin]" if violation["top_pin"] else "")
        gates = [entry for entry in violation["pins"] if entry["gate"]]
        pins = " ".join(pin_text(entry) for entry in gates[:PINS_LISTED])
        if len(gates) > PINS_LISTED:
            pins += f" (+{len(gates) - PINS_LISTED} more)"
    return (f"{violation['layer']:<5} ratio {violation['ratio']:9.1f} allowed {violation['allowed']:8.1f} "
            f"gate {violation['gate_area']:8.4f} diffusion {violation['diffusion_area']:8.4f} "
            f"{kind} {violation['antenna_area']:9.3f}  {name}  {pins}  at ({violation['x']:.3f}, {violation['y']:.3f})")


def write_report(path, data):
    with open(path, "w") as out:
        out.write(f"command {data['command']}\n")
        for role, name in data["inputs"].items():
            out.write(f"input {role} {name}\n")
        out.write(f"status {data['status']}  {data['verdict']}\n")
        if data.get("error"):
            out.write(f"error {data['error']}\n")
        out.write(f"gate area {data['gate_area']:.3f} um2, wall {data['seconds']:.0f} s, peak memory "
                  f"{data['peak_memory_gb']:.1f} GB, largest extraction "
                  f"{data.get('worker_peak_memory_gb', 0):.1f} GB\n")
        if "unnamed" in data:
            out.write(f"naming {len(data['violations']) - data['unnamed']} of {len(data['violations'])} violations "
                      f"named\n")
        for stage in STAGES:
            count = data["layers"].get(stage)
            if count:
                out.write(f"layer {stage:<5} nets {count['nets']:7d} cell nets {count['cell_nets']:6d} "
                          f"violations {count['violations']:5d} worst ratio/allowed {count['worst']:.3f}\n")
        for violation in data["violations"]:
            out.write(violation_line(violation) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Partial antenna ratios measured on the GDS, per metal and cut "
                                                 "layer, with staged connectivity and the macros' own layout.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--tech-lef", required=True)
    naming = parser.add_mutually_exclusive_group()
    naming.add_argument("--odb", help="routed database that names the nets (read with openroad -python)")
    naming.add_argument("--def", dest="def_file", help="DEF of the same layout that names the nets")
    parser.add_argument("--threads", type=int, default=3,
                        help="extractions run side by side, each in a process with one KLayout thread")
    parser.add_argument("--report")
    parser.add_argument("--json")
    parser.add_argument("--work", help="folder for the naming step's files (default: a temporary folder)")
    arguments = parser.parse_args()

    # inputs
    start = time.time()
    data = {"command": " ".join(sys.argv), "inputs": {}, "layers": {}, "violations": [], "gate_area": 0.0}
    status = 2
    try:
        for role, path in (("gds", arguments.gds), ("tech_lef", arguments.tech_lef), ("odb", arguments.odb),
                           ("def", arguments.def_file)):
            if path is None:
                continue
            if not os.path.isfile(path):
                raise Failure(f"missing {role} file {path}")
            data["inputs"][role] = os.path.abspath(path)
        rules = read_rules(arguments.tech_lef)
        data["rules"] = rules
        if importlib.util.find_spec("klayout") is None:
            raise Failure(f"no klayout module in {sys.executable}")

        # measurement
        layout, top = load_layout(arguments.gds, arguments.top)
        log(f"read {arguments.gds}: top {top.name}, {time.time() - start:.0f} s")
        results = measure_all(Design(layout, top, rules), arguments.threads)
        data["top"] = top.name
        data["gate_area"] = sum(result.get("gate_area", 0.0) for result in results)
        for stage in STAGES:
            for result in results:
                if stage in result["counts"]:
                    data["layers"][stage] = result["counts"][stage]
        data["extraction_seconds"] = {result["metal"]: result["seconds"] for result in results}
        data["worker_peak_memory_gb"] = max(result["peak_memory_gb"] for result in results)
        violations = sorted((entry for result in results for entry in result["violations"]),
                            key=lambda entry: -entry["excess"])
        data["violations"] = violations

        # naming
        if violations and (arguments.odb or arguments.def_file):
            if arguments.work:
                os.makedirs(arguments.work, exist_ok=True)
                unnamed = name_violations(violations, arguments.odb, arguments.def_file, arguments.work)
            else:
                with tempfile.TemporaryDirectory() as work:
                    unnamed = name_violations(violations, arguments.odb, arguments.def_file, work)
            data["unnamed"] = unnamed
        status = 1 if violations else 0
        data["verdict"] = f"{len(violations)} violations" if violations else "no violation"
    except Failure as error:
        data["error"] = str(error)
        data["verdict"] = "could not run"
        log(f"error: {error}")
    except Exception as error:
        data["error"] = f"{type(error).__name__}: {error}"
        data["verdict"] = "could not run"
        log(f"crash: {data['error']}")
        import traceback
        traceback.print_exc()

    # outputs
    data["status"] = status
    data["seconds"] = time.time() - start
    data["peak_memory_gb"] = peak_memory_gb()
    try:
        if arguments.report:
            write_report(arguments.report, data)
        if arguments.json:
            with open(arguments.json, "w") as out:
                json.dump(data, out, indent=1)
    except OSError as error:
        log(f"could not write the outputs: {error}")
        status = 2
    log(f"{data['verdict']}, {data['seconds']:.0f} s, peak memory {data['peak_memory_gb']:.1f} GB")
    for violation in data["violations"][:10]:
        print(violation_line(violation))
    return status


if __name__ == "__main__":
    sys.exit(main())
