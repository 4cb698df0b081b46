#!/usr/bin/env python3
# Generates the tables of the integration notes from one build folder: the final database, the hand-off views,
# the flow's reports, the own checks and the sign-off run's report. Each block goes into the notes as printed.
import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

import abstract_lef
from abstract_lef import EDGES, Failure, microns, table

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNER_WORDS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}

# Ports by interface, first match wins, so m_axis_ stands before m_axi_.
INTERFACES = [("m_axis_", "output stream"), ("m_axi_", "AXI4 read"), ("side_", "side information"),
              ("csr_", "register port"), ("scan_", "scan"), ("test_mode", "test mode"), ("reg_clk", "reg_clk"),
              ("reg_rst_n", "register reset"), ("rst_n", "core reset"), ("clk", "clk")]

DUMP = r'''
import json, sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die, core = block.getDieArea(), block.getCoreArea()
facts = {"units": block.getDbUnitsPerMicron(),
         "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
         "core": [core.xMin(), core.yMin(), core.xMax(), core.yMax()],
         "macros": sum(1 for inst in block.getInsts() if inst.getMaster().isBlock()),
         "ports": {}}
''' + abstract_lef.PORT_DUMP


class Build:
    def __init__(self, folder, run, repository):
        self.folder = folder
        self.run = run
        self.repository = repository

    def path(self, relative):
        full = os.path.join(self.folder, relative)
        if not os.path.exists(full):
            raise Failure(f"{full} is missing")
        return full

    def text(self, relative):
        return open(self.path(relative)).read()

    def source(self, relative):
        return os.path.join(self.repository, relative)


def number(value, places=3, signed=False):
    return f"{value:+,.{places}f}" if signed else f"{value:,.{places}f}"


def find(pattern, text, where, flags=re.M):
    match = re.search(pattern, text, flags)
    if match is None:
        raise Failure(f"{where}: no line matches {pattern}")
    return match


def caption(build, sources):
    return f"Figures of run {build.run}, read from {', '.join(sources)}."


def block(name, lines):
    return "\n".join([f".. integration_figures: {name}", ""] + lines)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


# DATABASE

def read_database(build):
    odb_path = build.path("flow/final/deint.odb")
    with tempfile.TemporaryDirectory() as work:
        script, facts = os.path.join(work, "dump.py"), os.path.join(work, "facts.json")
        open(script, "w").write(DUMP)
        try:
            run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", "2", script, odb_path,
                                  facts], capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"could not read {odb_path} with openroad: {error}")
        if run.returncode != 0 or not os.path.exists(facts):
            raise Failure(f"openroad failed on {odb_path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        facts = json.load(open(facts))
    facts["ports"] = {abstract_lef.plain(name): port for name, port in facts["ports"].items()}
    if facts["die"][:2] != [0, 0]:
        raise Failure(f"{odb_path}: the die does not start at the origin")
    if not facts["ports"]:
        raise Failure(f"{odb_path}: no ports")
    return facts


def outline(build, facts):
    units = facts["units"]
    die, core = facts["die"], facts["core"]
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    core_width, core_height = (core[2] - core[0]) / units, (core[3] - core[1]) / units
    if min(width, height, core_width, core_height) <= 0:
        raise Failure("flow/final/deint.odb: the die or core area is empty")
    rows = [
        ["die", f"{number(width, 2)} x {number(height, 2)} um", f"{number(width * height, 0)} um2"],
        ["die aspect ratio", f"{width / height:.3f} : 1", "width over height"],
        ["core", f"{number(core_width, 2)} x {number(core_height, 2)} um",
         f"{number(core_width * core_height, 0)} um2"],
        ["core origin", f"{number(core[0] / units, 2)}, {number(core[1] / units, 2)} um", "from the die's lower left"],
        ["margins", f"west {number(core[0] / units, 2)}, east {number((die[2] - core[2]) / units, 2)} um",
         f"south {number(core[1] / units, 2)}, north {number((die[3] - core[3]) / units, 2)} um"],
        ["SRAM macros", str(facts["macros"]), "inside the core"],
    ]
    return block("outline", [caption(build, ["flow/final/deint.odb"]), ""]
                 + table(["figure", "value", "note"], rows))


def pin_tables(build, facts):
    """The pin map from the database, which must equal the map that the views wrote from the abstract."""
    size = (facts["die"][2], facts["die"][3])
    signal_lines = table(abstract_lef.PIN_HEADER, abstract_lef.pin_rows(facts["ports"], size, "flow/final/deint.odb"))
    supply_lines = table(abstract_lef.SUPPLY_HEADER, abstract_lef.supply_rows(facts["ports"]))

    written = [line.rstrip() for line in build.text("flow/views/pin_map.txt").splitlines()]
    for name, lines in (("signal", signal_lines), ("supply", supply_lines)):
        starts = [index for index, line in enumerate(written) if line == lines[0] and written[index + 1:index + 2]
                  == [lines[1]]]
        if not starts:
            raise Failure(f"flow/views/pin_map.txt has no {name} pin table with the header {lines[1].split()}")
        found = written[starts[0]:starts[0] + len(lines)]
        if found != lines:
            differing = next((a, b) for a, b in zip(lines + [""] * len(found), found + [""] * len(lines)) if a != b)
            raise Failure(f"flow/views/pin_map.txt differs from the database in its {name} pins: database "
                          f"'{differing[0]}', abstract '{differing[1]}'")

    edges = collections.defaultdict(lambda: {"pins": 0, "layers": set(), "low": None, "high": None})
    for name, port in facts["ports"].items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        box = port["shapes"][0]
        edge = abstract_lef.edge_of(box, size)
        along = (box[2] + box[4]) // 2 if edge in ("west", "east") else (box[1] + box[3]) // 2
        entry = edges[edge]
        entry["pins"] += 1
        entry["layers"].add(box[0])
        entry["low"] = along if entry["low"] is None else min(entry["low"], along)
        entry["high"] = along if entry["high"] is None else max(entry["high"], along)
    edge_rows = [[edge, " ".join(sorted(edges[edge]["layers"])), edges[edge]["pins"], microns(edges[edge]["low"]),
                  microns(edges[edge]["high"])] for edge in EDGES if edge in edges]
    sources = ["flow/final/deint.odb", "checked equal to flow/views/pin_map.txt"]
    return (block("pins", [caption(build, sources), ""] + signal_lines),
            block("pin edges", [caption(build, ["flow/final/deint.odb"]), ""]
                  + table(["edge", "layer", "pins", "first", "last"], edge_rows)),
            block("supply pins", [caption(build, sources), ""] + supply_lines))


# CONSTRAINTS

def interface_of(port):
    base = abstract_lef.bus_key(port)[0]
    for prefix, name in INTERFACES:
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return name
    raise Failure(f"the port {port} belongs to no interface that the notes know")


def expand(words, ports, where):
    found = []
    for word in words:
        members = [port for port in ports if port.startswith(word[:-1])] if word.endswith("*") else \
            [word] if word in ports else []
        if not members:
            raise Failure(f"{where}: {word} matches no port of the database")
        found += members
    return found


def read_mode(build, mode, ports):
    relative = f"flow/views/deint_{mode}.sdc"
    mode_facts = {"clocks": {}, "uncertainty": {}, "cases": [], "groups": [], "budgets": [], "false": []}
    for line in build.text(relative).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        lists = [group.split() for group in re.findall(r"\[get_(?:ports|clocks) \{([^{}]*)\}\]", line)]
        command = line.split()[0]
        if command == "create_clock":
            match = find(r"-name (\S+) -period ([\d.]+)", line, relative)
            mode_facts["clocks"][match.group(1)] = (float(match.group(2)), lists[0][0])
        elif command == "set_clock_uncertainty":
            match = find(r"-(setup|hold) ([\d.]+)", line, relative)
            mode_facts["uncertainty"][(lists[0][0], match.group(1))] = float(match.group(2))
        elif command == "set_clock_groups":
            mode_facts["groups"].append([group[0] for group in lists])
        elif command == "set_case_analysis":
            mode_facts["cases"].append((lists[0][0], line.split()[1]))
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-clock (\S+) (?:-(max|min) )?([\d.]+) ", line)
            if match is None:
                raise Failure(f"{relative}: a port delay that is not read: {line[:100]}")
            mode_facts["budgets"].append({"direction": "input" if command == "set_input_delay" else "output",
                                          "clock": match.group(1), "side": match.group(2),
                                          "value": float(match.group(3)),
                                          "ports": expand(lists[0], ports, relative)})
        elif command == "set_false_path":
            mode_facts["false"] += expand(lists[0], ports, relative)
        else:
            raise Failure(f"{relative}: {command} is not read by the notes' script")
    if not mode_facts["clocks"] or not mode_facts["budgets"]:
        raise Failure(f"{relative}: no clock or no port delay")
    return mode_facts


def constraints(build, facts):
    ports = sorted(port for port, entry in facts["ports"].items() if entry["use"] not in ("POWER", "GROUND"))
    modes = {mode: read_mode(build, mode, ports) for mode in ("func", "shift")}
    sources = ["flow/views/deint_func.sdc", "flow/views/deint_shift.sdc"]

    clock_rows = []
    for mode, entry in modes.items():
        for clock, (period, port) in sorted(entry["clocks"].items()):
            others = [name for group in entry["groups"] if clock in group for name in group if name != clock]
            relation = f"asynchronous to {', '.join(others)}" if others else "only clock"
            setup, hold = entry["uncertainty"].get((clock, "setup")), entry["uncertainty"].get((clock, "hold"))
            if setup is None or hold is None:
                raise Failure(f"flow/views/deint_{mode}.sdc: {clock} has no setup or no hold uncertainty")
            clock_rows.append([mode, clock, port, f"{period:g}", f"{1000 / period:g}", f"{setup:g}", f"{hold:g}",
                               relation])
    clocks = block("clocks", [caption(build, sources), ""] + table(
        ["mode", "clock", "port", "period ns", "MHz", "setup unc. ns", "hold unc. ns", "relation"], clock_rows))

    mode_rows = []
    for mode, entry in modes.items():
        cases = ", ".join(f"{port} = {value}" for port, value in entry["cases"]) or "none"
        free = [port for port in ports if port not in {p for b in entry["budgets"] for p in b["ports"]}
                and port not in {p for _, p in entry["clocks"].values()} and port not in {p for p, _ in entry["cases"]}]
        if free:
            raise Failure(f"flow/views/deint_{mode}.sdc: ports with no budget, clock or case: {' '.join(free)}")
        mode_rows.append([mode, cases, " ".join(sorted(set(entry["false"]))) or "none"])
    mode_table = block("modes", [caption(build, sources), ""] + table(["mode", "case analysis", "false path from"],
                                                                        mode_rows))

    budget_rows = []
    for mode, entry in modes.items():
        grouped = collections.defaultdict(dict)
        for budget in entry["budgets"]:
            if set(budget["ports"]) & set(entry["false"]):
                continue
            key = (budget["clock"], budget["direction"], tuple(sorted(budget["ports"])))
            if budget["side"] is None:
                raise Failure(f"flow/views/deint_{mode}.sdc: a budget without -max or -min on {key[2][0]}")
            grouped[key][budget["side"]] = budget["value"]
        for (clock, direction, members), sides in sorted(grouped.items(), key=lambda item: (
                item[0][0], item[0][1], -item[1].get("max", 0))):
            if set(sides) != {"max", "min"}:
                raise Failure(f"flow/views/deint_{mode}.sdc: {members[0]} lacks a max or min delay")
            period = entry["clocks"][clock][0]
            inside = period - sides["max"] - entry["uncertainty"][(clock, "setup")]
            interfaces = []
            for port in members:
                if interface_of(port) not in interfaces:
                    interfaces.append(interface_of(port))
            budget_rows.append([mode, clock, direction, ", ".join(interfaces), len(members), f"{sides['max']:g}",
                                f"{sides['min']:g}", f"{inside:.3f}"])
    budgets = block("budgets", [caption(build, sources), ""] + table(
        ["mode", "clock", "dir", "interfaces", "bits", "outside max", "min", "inside"], budget_rows))
    return modes, mode_table, clocks, budgets


# CLOCK LATENCY

def braces(text, start, where):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    raise Failure(f"{where}: unbalanced braces")


def liberty_clock(text, clock, where):
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise Failure(f"{where}: no pin {clock}")
    body = braces(text, start, where)
    capacitance = float(find(r"^\s*capacitance : ([\d.]+);", body, f"{where}, pin {clock}").group(1))
    paths = {}
    for timing in re.finditer(r"timing\(\)", body):
        part = braces(body, timing.start(), where)
        kind = find(r"timing_type : (\w+);", part, f"{where}, pin {clock}").group(1)
        for edge in ("rise", "fall"):
            value = find(rf"cell_{edge}\(scalar\) \{{\s*values\(\"([\d.]+)\"\);", part, f"{where}, pin {clock}")
            paths[(kind, edge)] = float(value.group(1))
    wanted = [(kind, edge) for kind in ("min_clock_tree_path", "max_clock_tree_path") for edge in ("rise", "fall")]
    if missing := [f"{kind} {edge}" for kind, edge in wanted if (kind, edge) not in paths]:
        raise Failure(f"{where}, pin {clock}: no {', '.join(missing)}")
    return capacitance, paths


def clock_models(build, modes):
    clocks = sorted({clock for entry in modes.values() for clock in entry["clocks"]})
    rows = []
    for clock in clocks:
        for corner in CORNER_WORDS:
            relative = f"flow/views/deint_{corner}.lib"
            capacitance, paths = liberty_clock(build.text(relative), clock, relative)
            rows.append([clock, corner, f"{1000 * capacitance:.1f}"]
                        + [f"{paths[(f'{side}_clock_tree_path', edge)]:.3f}"
                           for edge in ("rise", "fall") for side in ("min", "max")])
    sources = [f"flow/views/deint_{corner}.lib" for corner in CORNER_WORDS]
    return block("clock models", [caption(build, sources), ""] + table(
        ["clock", "corner", "pin fF", "min rise", "max rise", "min fall", "max fall"], rows))


def clock_arrival(build, modes, report):
    relative = "flow/reports/own_clock.txt"
    text = build.text(relative)
    corner = find(r"^design .*?, (\w+) corner,", text, relative).group(1)
    rows = []
    for clock in sorted({clock for entry in modes.values() for clock in entry["clocks"]}):
        every = find(rf"^{clock}\s+registers\s+(\d+) latency min ([\d.]+) mean ([\d.]+) max ([\d.]+) ns", text,
                     relative)
        ports = find(rf"^{clock}\s+port registers\s+(\d+) latency min ([\d.]+) max ([\d.]+), farthest ([\d.]+) ns "
                     rf"from the mean", text, relative)
        rows.append([clock, corner, f"{int(every.group(1)):,}", every.group(2), every.group(3), every.group(4),
                     ports.group(1), ports.group(2), ports.group(3), ports.group(4)])
    own = block("register arrival", [caption(build, [relative]), ""] + table(
        ["clock", "corner", "registers", "min", "mean", "max", "port regs", "min", "max", "off mean"], rows))

    figures = report["figures"]
    arrival_rows = []
    corners = [CORNER_WORDS[corner] for corner in CORNER_WORDS]
    for mode, entry in modes.items():
        for clock in sorted(entry["clocks"]):
            values = []
            for corner in corners:
                key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
                if key not in figures:
                    raise Failure(f"signoff/deint/report.json: no figure {key}")
                values.append(f"{figures[key]:.3f}")
            arrival_rows.append([mode, clock] + values)
    skew_rows = []
    for item in report["checks"].get("clocks", {}).get("items", []):
        if not item["name"].startswith("port_skew/"):
            continue
        _, mode, corner, clock = item["name"].split("/")
        match = re.fullmatch(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) "
                             r"port registers over", item["text"])
        if match is None:
            raise Failure(f"signoff/deint/report.json: port skew item {item['name']} not read: {item['text']}")
        register = re.sub(r"\$_\w+_/CLK$", "", match.group(3)).replace("\\", "")
        skew_rows.append([mode, clock, corner, f"{float(match.group(1)):.3f}", match.group(2),
                          f"{match.group(6)} of {match.group(7)}", register, item["status"]])
    if not skew_rows:
        raise Failure("signoff/deint/report.json: the clocks check has no port skew item")
    signoff = block("sign-off arrival", [caption(build, ["signoff/deint/report.json"]), ""] + table(
        ["mode", "clock"] + [f"{corner} ns" for corner in corners], arrival_rows))
    skew = block("port skew", [caption(build, ["signoff/deint/report.json"]), ""] + table(
        ["mode", "clock", "corner", "skew ns", "limit", "over", "farthest register", "status"], skew_rows))
    return own, signoff, skew


# SRAM ESTIMATES

def sram(build):
    rows = []
    sources = []
    for corner in ("slow", "fast"):
        for mode in ("func", "shift"):
            relative = f"flow/reports/sram_paths_{corner}_{mode}.txt"
            text = build.text(relative)
            sources.append(os.path.basename(relative))
            find(r"^ESTIMATES", text, relative)
            values = [float(find(rf"^worst_{name}_ns (-?[\d.]+)$", text, relative).group(1))
                      for name in ("setup_read", "hold_read", "setup_input", "hold_input")]
            rows.append([corner, mode] + [number(value, 3, signed=True) for value in values])
    return block("sram", [caption(build, ["flow/reports/" + ", ".join(sources)]), ""] + table(
        ["corner", "mode", "read setup", "read hold", "input setup", "input hold"], rows))


# POWER AND IR

def power_ir(build, report):
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks:
            raise Failure(f"signoff/deint/report.json: no {name} check")
    figures = report["figures"]
    rows = []
    total = next((item for item in checks["power"]["items"] if item["name"] == "total"), None)
    if total is None or "power_mw" not in figures:
        raise Failure("signoff/deint/report.json: the power check has no total")
    rows.append(["power", checks["power"]["status"], f"{figures['power_mw']:.2f} mW",
                 re.sub(r"^[\d.]+ mW ", "", total["text"])])
    if "macro_power_mw" in figures:
        rows.append(["SRAM power", "-", f"{figures['macro_power_mw']:.2f} mW",
                     "the macros, from their Liberty and power.macro_mw of the limits"])
    drops = [item for item in checks["ir"]["items"] if item["name"].startswith("drop/")]
    if not drops:
        raise Failure("signoff/deint/report.json: the ir check has no drop item")
    ir_files = sorted(os.listdir(build.path("signoff/deint/ir")))
    for item in drops:
        net = item["name"].split("/", 1)[1]
        measured = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
        if measured:
            rows.append([f"static drop, {net}", item["status"], f"{measured.group(3)} mV, {measured.group(1)}%",
                         f"limit {measured.group(2)}%, worst at {measured.group(4)}"])
        elif item["status"] == "error":
            rows.append([f"static drop, {net}", "not measured", "-", item["text"]])
        else:
            raise Failure(f"signoff/deint/report.json: ir item {item['name']} not read: {item['text']}")
    rows.append(["ir folder", "-", f"{len(ir_files)} files", ", ".join(ir_files[:4]) or "empty"])
    lines = [caption(build, ["signoff/deint/report.json", "signoff/deint/ir"]), ""]
    return block("power and ir", lines + table(["figure", "status", "value", "detail"], rows))


def feed_points(build, facts):
    relative = "signoff/deint.toml"
    try:
        configuration = tomllib.load(open(build.source(relative), "rb"))
        sources = configuration["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{build.source(relative)}: no [power] sources ({error})")
    plan = build.path("flow/floorplan/floorplan.json")
    check = subprocess.run([sys.executable, build.source("scripts/power_sources.py"), "--plan", plan, "--toml",
                            build.source(relative), "--check"], capture_output=True, text=True)
    if check.returncode == 0:
        ring = "on this build's ring"
    elif "are not on the ring" in check.stderr:
        ring = "NOT on this build's ring"
    else:
        raise Failure(f"scripts/power_sources.py --check stopped: {(check.stdout + check.stderr).strip()[-300:]}")

    units = facts["units"]
    width, height = facts["die"][2] / units, facts["die"][3] / units
    rows = []
    for net in ("VPWR", "VGND"):
        if net not in sources or net not in facts["ports"]:
            raise Failure(f"{relative} or the database has no supply {net}")
        shapes = facts["ports"][net]["shapes"]
        sides = collections.defaultdict(list)
        for layer, x, y in sources[net]:
            under = [shape for shape in shapes if shape[0] == layer and shape[1] <= x * units <= shape[3]
                     and shape[2] <= y * units <= shape[4]]
            if under:
                vertical = under[0][4] - under[0][2] > under[0][3] - under[0][1]
                edge = ("west" if x < width / 2 else "east") if vertical else ("south" if y < height / 2 else "north")
            else:
                distances = {"west": x, "east": width - x, "south": y, "north": height - y}
                edge = min(distances, key=distances.get)
            sides[(layer, edge)].append((x, y, bool(under)))
        for (layer, edge), points in sorted(sides.items(), key=lambda item: EDGES.index(item[0][1])):
            across = {x if edge in ("west", "east") else y for x, y, _ in points}
            along = sorted(y if edge in ("west", "east") else x for x, y, _ in points)
            if len(across) != 1:
                raise Failure(f"{relative}: the {net} points on the {edge} side do not lie on one line")
            steps = sorted({round(b - a, 2) for a, b in zip(along, along[1:])})
            rows.append([net, layer, edge, f"{across.pop():,.2f}", len(points), f"{along[0]:,.2f}",
                         f"{along[-1]:,.2f}", ", ".join(f"{step:g}" for step in steps) or "-",
                         f"{sum(inside for _, _, inside in points)} of {len(points)}"])
    lines = [caption(build, ["signoff/deint.toml of the repository", "flow/final/deint.odb"]),
             f"The points are {ring} by scripts/power_sources.py --check on flow/floorplan/floorplan.json.", ""]
    return block("feed points", lines + table(
        ["net", "layer", "side", "at um", "points", "first", "last", "pitch", "on a pin shape"], rows))


# SCAN

def flop_name(name):
    return re.sub(r"\$_\w+_$", "", name.replace("\\", ""))


def scan(build, modes):
    stitch_relative = "flow/reports/scan_chains.txt"
    stitched = {}
    for line in build.text(stitch_relative).splitlines()[1:]:
        words = line.split()
        if len(words) != 6:
            raise Failure(f"{stitch_relative}: line not read: {line}")
        stitched[int(words[0])] = {"flops": int(words[1]), "falling": int(words[2]), "wire": float(words[3]),
                                   "first": flop_name(words[4]), "last": flop_name(words[5])}
    if not stitched:
        raise Failure(f"{stitch_relative}: no chain")

    traced_relative = "flow/own_checks/scan_shift/chains.txt"
    traced = collections.defaultdict(list)
    for line in build.text(traced_relative).splitlines()[1:]:
        words = line.split()
        if len(words) != 4:
            raise Failure(f"{traced_relative}: line not read: {line}")
        traced[int(words[0])].append(flop_name(words[2]))
    if sorted(traced) != sorted(stitched):
        raise Failure(f"{traced_relative} traces chains {sorted(traced)}, {stitch_relative} lists {sorted(stitched)}")

    rows = []
    for chain in sorted(stitched):
        flops, entry = traced[chain], stitched[chain]
        if (len(flops), flops[0], flops[-1]) != (entry["flops"], entry["first"], entry["last"]):
            raise Failure(f"chain {chain}: the final netlist's trace ({len(flops)} flops, {flops[0]} to {flops[-1]}) "
                          f"is not the stitched chain ({entry['flops']}, {entry['first']} to {entry['last']})")
        rows.append([chain, f"scan_in[{chain}]", f"scan_out[{chain}]", f"{entry['flops']:,}", entry["falling"],
                     f"{entry['wire']:.1f}", f"``{entry['first']}``", f"``{entry['last']}``"])

    shift_relative = "flow/reports/own_scan_shift.txt"
    text = build.text(shift_relative)
    shifted = find(r"^scan_shift_mismatches (\d+) \((\d+) bits shifted through every chain in (\d+) cycles", text,
                   shift_relative)
    verdict = find(r"^own_scan_shift: (\w+)", text, shift_relative).group(1)
    period = modes["shift"]["clocks"].get("clk", (None,))[0]
    if period is None:
        raise Failure("flow/views/deint_shift.sdc: no clk")
    longest = max(entry["flops"] for entry in stitched.values())
    summary_rows = [
        ["chains", len(stitched), "traced from scan_in[k] to scan_out[k] on flow/final/deint.v"],
        ["scan flops", f"{sum(entry['flops'] for entry in stitched.values()):,}",
         f"{min(entry['flops'] for entry in stitched.values()):,} to {longest:,} a chain"],
        ["shift clock", f"{period:g} ns", f"{1000 / period:g} MHz, clk in deint_shift.sdc"],
        ["full load", f"{longest:,} cycles", f"{longest * period / 1000:,.1f} us"],
        ["shift simulation", verdict, f"{int(shifted.group(2)):,} bits in {int(shifted.group(3)):,} cycles, "
                                      f"{shifted.group(1)} mismatches"],
    ]
    summary = block("scan summary", [caption(build, [stitch_relative, traced_relative, shift_relative,
                                                     "flow/views/deint_shift.sdc"]), ""]
                    + table(["figure", "value", "note"], summary_rows))
    chains = block("scan chains", [caption(build, [stitch_relative, traced_relative]), ""] + list_table(
        ["chain", "input", "output", "flops", "falling", "wire (mm)", "first flop", "last flop"], rows))
    return summary, chains


# VIEWS

def views(build, report):
    manifest_relative = "flow/views/manifest.txt"
    manifest = build.text(manifest_relative)
    commit = find(r"^flow at commit (.*)$", manifest, manifest_relative).group(1)
    database = find(r"^([0-9a-f]{64})\s+\S*deint\.odb$", manifest, manifest_relative).group(1)
    digest = hashlib.sha256()
    with open(build.path("flow/final/deint.odb"), "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            digest.update(chunk)
    if digest.hexdigest() != database:
        raise Failure(f"{manifest_relative} names another database than flow/final/deint.odb, so the views are stale")
    judged = {checksum for name, checksum in report["inputs"].items() if name.endswith("final/deint.odb")}
    if not judged:
        raise Failure("signoff/deint/report.json names no final database among its inputs")
    same = "the same" if judged == {database} else "another"

    approved_relative = "flow/views/approved_list.txt"
    approved = re.findall(r"^approved_list: \S*?([\w.]+): (\d+) instances of \d+ cells \((\d+) approved, "
                          r"(\d+) physical, (\d+) macros\)$", build.text(approved_relative), re.M)
    verdicts = re.findall(r"^approved_list: (PASS|FAIL)$", build.text(approved_relative), re.M)
    if len(approved) != 2 or len(verdicts) != 2:
        raise Failure(f"{approved_relative}: two netlists and two verdicts expected")

    abstract_relative = "flow/views/abstract_check.txt"
    abstract = build.text(abstract_relative)
    abstract_verdict = find(r"^abstract_lef: (PASS|FAIL.*)$", abstract, abstract_relative).group(1)
    blocked = find(r"blocked through (\w+)$", abstract, abstract_relative).group(1)
    covered = re.findall(r"^  (\w+): ([\d.]+)% of the outline covered", abstract, re.M)
    if not covered:
        raise Failure(f"{abstract_relative}: no coverage lines")

    liberty_relative = "flow/views/liberty_check.txt"
    liberty = build.text(liberty_relative)
    liberty_verdict = find(r"^liberty_check: (PASS|FAIL)", liberty, liberty_relative).group(1)
    arcs = collections.defaultdict(list)
    for match in re.finditer(r"^(\w+)\s+\S+\s+(setup|clock_to_output)\s+\S+\s+\w+\s+\S+\s+\S+\s+([+-][\d.]+)\s+(\w+)$",
                             liberty, re.M):
        arcs[(match.group(1), match.group(2))].append((float(match.group(3)), match.group(4)))
    if not arcs:
        raise Failure(f"{liberty_relative}: no arcs")

    times_relative = "flow/stage_times.txt"
    minutes = {}
    for line in build.text(times_relative).splitlines():
        match = re.fullmatch(r"\S+ \S+\s+(view-\S+)\s+ran\s+([\d.]+) min", line.strip())
        if match:
            minutes[match.group(1)] = float(match.group(2))
    if not minutes:
        raise Failure(f"{times_relative}: no view stage ran")

    rows = [
        ["flow commit", commit],
        ["database sha256", f"{database[:16]}, {same} in signoff/deint/report.json"],
        [approved[0][0], f"{verdicts[0]}, {int(approved[0][1]):,} instances, {int(approved[0][2]):,} approved, "
                         f"{approved[0][4]} macros"],
        [approved[1][0], f"{verdicts[1]}, {int(approved[1][1]):,} instances, {int(approved[1][2]):,} approved, "
                         f"{int(approved[1][3]):,} physical, {approved[1][4]} macros"],
        ["abstract check", f"{abstract_verdict}, blocked through {blocked}, "
                           + ", ".join(f"{layer} {share}%" for layer, share in covered)],
        ["liberty check", f"{liberty_verdict}, {sum(map(len, arcs.values()))} arcs"],
        ["make views", f"{sum(minutes.values()):.1f} minutes in {len(minutes)} stages, as last run"],
    ]
    sources = [manifest_relative, approved_relative, abstract_relative, liberty_relative, times_relative,
               "flow/final/deint.odb"]
    summary = block("views", [caption(build, sources), ""] + table(["item", "result"], rows))

    arc_rows = []
    for corner in CORNER_WORDS:
        cells = [corner]
        for kind in ("setup", "clock_to_output"):
            values = arcs.get((corner, kind))
            if not values:
                raise Failure(f"{liberty_relative}: no {kind} arc at {corner}")
            # Adding 0.0 turns a rounded -0.0 into 0.0.
            differences = [value for value, _ in values]
            low, high = (round(1000 * value, 1) + 0.0 for value in (min(differences), max(differences)))
            faults = sum(state != "ok" for _, state in values)
            cells.append(f"{low:+.1f} to {high:+.1f} ps" + (f", {faults} faults" if faults else ""))
        cells.append(sum(len(arcs[(corner, kind)]) for kind in ("setup", "clock_to_output")))
        arc_rows.append(cells)
    model = block("liberty check", [caption(build, [liberty_relative]), ""] + table(
        ["corner", "setup, model less block", "clock-to-output, model less block", "arcs"], arc_rows))
    return summary, model


# SIGN-OFF

def signoff(build, report):
    pending_relative = "signoff/pending"
    try:
        pending = [line.split()[0] for line in open(build.source(pending_relative)) if line.strip()]
    except OSError as error:
        raise Failure(f"{build.source(pending_relative)}: {error}")
    if "verdict" not in report or "checks" not in report:
        raise Failure("signoff/deint/report.json: no verdict or checks")

    by_status = collections.defaultdict(list)
    for name, check in report["checks"].items():
        by_status[check["status"]].append(name)
    status_rows = [[status, len(names), ", ".join(names)] for status, names in sorted(by_status.items())]
    classes = block("sign-off classes", [
        caption(build, ["signoff/deint/report.json"]),
        f"Sign-off {report['version']} gives the verdict {report['verdict']}, "
        f"{'a release' if report['release'] else 'not a release'}, with "
        f"{', '.join(report['not_run']) + ' not run' if report['not_run'] else 'every class run'}.", ""]
        + table(["status", "classes", "names"], status_rows))

    # Items that differ only by mode, such as the same slew in func and shift, share a row.
    merged = {}
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        for item in check["items"]:
            if item["status"] == "pass":
                continue
            keys = [key for key in pending if key == f"deint:{name}" or key == f"deint:{name}:{item['name']}"]
            merged.setdefault((name, check["status"], item["text"], ", ".join(keys) or "none"), []).append(item["name"])
    rows = [[name, status, ", ".join(items), text, keys] for (name, status, text, keys), items in merged.items()]
    if not rows and report["verdict"] != "PASS":
        raise Failure("signoff/deint/report.json: a failed verdict with no failed item")
    sources = ["signoff/deint/report.json", "signoff/pending of the repository"]
    open_items = block("open items", [caption(build, sources), ""] + list_table(
        ["class", "status", "item", "sign-off's figure", "pending row"], rows))
    return classes, open_items


# MAIN

def generate(build):
    report_path = build.path("signoff/deint/report.json")
    try:
        report = json.load(open(report_path))
    except ValueError as error:
        raise Failure(f"{report_path}: {error}")
    for relative in ("flow/views/deint.lef", "flow/views/manifest.txt"):
        build.path(relative)
    facts = read_database(build)
    modes, mode_table, clocks, budgets = constraints(build, facts)
    pins, edges, supplies = pin_tables(build, facts)
    own, arrival, skew = clock_arrival(build, modes, report)
    summary, chains = scan(build, modes)
    view_summary, liberty = views(build, report)
    classes, open_items = signoff(build, report)
    return [outline(build, facts), edges, pins, supplies, clocks, mode_table, budgets, clock_models(build, modes),
            own, arrival, skew, sram(build), power_ir(build, report), feed_points(build, facts), summary, chains,
            view_summary, liberty, classes, open_items]


def main():
    parser = argparse.ArgumentParser(description="The integration notes' tables from one build folder.")
    parser.add_argument("--build", default="build", help="folder holding flow/ and signoff/deint of one run")
    parser.add_argument("--run", required=True, help="the run's name, printed with every table")
    parser.add_argument("--compare", metavar="DOC", help="fail unless every table stands in DOC as printed")
    arguments = parser.parse_args()
    build = Build(arguments.build, arguments.run, REPOSITORY)
    try:
        blocks = generate(build)
        if arguments.compare:
            text = open(arguments.compare).read()
            missing = [entry.splitlines()[0] for entry in blocks if entry not in text]
            if missing:
                raise Failure(f"{len(missing)} tables differ in {arguments.compare}: "
                              + "; ".join(name.replace(".. integration_figures: ", "") for name in missing))
            print(f"integration_figures: {arguments.compare} holds all {len(blocks)} tables of run {arguments.run}")
            return 0
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"integration_figures: FAIL on {arguments.build}, {error}", file=sys.stderr)
        return 1
    print("\n\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
