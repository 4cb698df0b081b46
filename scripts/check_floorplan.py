#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Facts are read from the database inside OpenROAD's Python, then judged here.
DUMP = r'''
import json, sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / units, b.yMin() / units, b.xMax() / units, b.yMax() / units]
facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "macros": {}, "cells": [],
         "ports": {}, "blockages": [], "flops": {}, "wire_layers": {}, "rows": 0}

# A scan net may pass through buffers that repair added; its source is the net before them.
def source(net):
    seen = 0
    while net is not None and seen < 100:
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1:
            return net
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if not name.startswith(("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_")):
            return net
        inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
        if len(inputs) != 1:
            return net
        net = inputs[0].getNet()
        seen += 1
    return net
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        facts["macros"][inst.getName()] = {"orient": inst.getOrient(), "box": box(inst.getBBox()),
                                           "status": inst.getPlacementStatus()}
        continue
    facts["cells"].append([master.getName(), inst.getPlacementStatus()] + box(inst.getBBox()))
    scd = inst.findITerm("SCD")
    if scd is not None:
        def net_of(pin):
            iterm = inst.findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                return None
            return source(iterm.getNet()).getName()
        q = inst.findITerm("Q")
        sinks = []
        for pin in ("Q", "Q_N"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                sinks += [[s.getInst().getName(), s.getMTerm().getName(),
                           s.getInst().findITerm("SCD") is not None]
                          for s in iterm.getNet().getITerms() if s.isInputSignal()]
                sinks += [["port", b.getName(), False] for b in iterm.getNet().getBTerms()]
        facts["flops"][inst.getName()] = {"scd": net_of("SCD"), "q": net_of("Q"), "sinks": sinks,
                                          "falling": inst.findITerm("CLK_N") is not None}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for b in bpin.getBoxes():
            shapes.append([b.getTechLayer().getName()] + box(b))
    facts["ports"][bterm.getName()] = {"net": source(bterm.getNet()).getName() if bterm.getNet() else None,
                                       "shapes": shapes, "supply": bterm.getSigType() in ("POWER", "GROUND")}
for blockage in block.getBlockages():
    facts["blockages"].append({"soft": blockage.isSoft(), "box": box(blockage.getBBox())})
facts["rows"] = sorted({row.getBBox().yMin() / units for row in block.getRows()})
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    for layer in layers:
        facts["wire_layers"][layer] = facts["wire_layers"].get(layer, 0) + 1
json.dump(facts, open(sys.argv[2], "w"))
'''

# Interfaces of the plan's pin spans, by port name prefix
INTERFACES = (("m_axis_", "stream"), ("m_axi_", "axi"), ("side_", "side"), ("csr_", "register port"),
              ("reg_", "register port"), ("scan_", "test"), ("test_mode", "test"), ("clk", "clocks"),
              ("rst_n", "clocks"))
SIDES = {"m_axi_": "north", "m_axis_": "east", "side_": "west", "csr_": "west", "clk": "west", "rst_n": "west",
         "reg_clk": "west", "reg_rst_n": "west", "scan_": "south", "test_mode": "south"}
ROUTING = ["met1", "met2", "met3", "met4", "met5"]


def interface_of(port):
    return next((name for prefix, name in INTERFACES if port.startswith(prefix)), None)


def settings_from(makefile):
    found = {}
    for line in open(makefile):
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def read_facts(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        script, output = os.path.join(folder, "dump.py"), os.path.join(folder, "facts.json")
        open(script, "w").write(DUMP)
        try:
            run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", script, odb_path, output],
                                 capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"check_floorplan: FAIL, could not read {odb_path}: {error}")
        if run.returncode != 0 or not os.path.exists(output):
            sys.exit(f"check_floorplan: FAIL, openroad could not read {odb_path}:\n{run.stderr[-2000:]}")
        return json.load(open(output))


def side_of(shape, die):
    _, x0, y0, x1, y1 = shape
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", default="build/flow/floorplan/floorplan.json")
    parser.add_argument("--settings", default="flow/flow.mk")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.plan, arguments.settings):
        if not os.path.exists(path):
            sys.exit(f"check_floorplan: FAIL, {path} is missing")
    settings = settings_from(arguments.settings)
    needed = ["CORE_UTILIZATION", "CORE_ASPECT", "CORE_SIZE", "MACRO_HALO", "COLUMN_GAP", "EDGE_GAP", "SLIVER",
              "SCAN_CHAINS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    missing = [name for name in needed if name not in settings]
    if missing:
        sys.exit(f"check_floorplan: FAIL, {arguments.settings} does not set {' '.join(missing)}")
    plan = json.load(open(arguments.plan))
    facts = read_facts(arguments.odb)
    failures, notes = [], []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    core, die = facts["core"], facts["die"]
    halo = float(settings["MACRO_HALO"])
    sliver = float(settings["SLIVER"])

    # OUTLINE AND UTILIZATION
    expect([round(v, 3) for v in core] == [round(v, 3) for v in plan["core"]],
           f"core {core} differs from the floorplan's {plan['core']}")
    width, height = core[2] - core[0], core[3] - core[1]
    target = float(settings["CORE_UTILIZATION"])
    # The chip top places the block by its die, so the die holds the core's ratio.
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    expect(abs(die_ratio - float(settings["CORE_ASPECT"])) < 0.001,
           f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is {die_ratio:.4f}:1, not {settings['CORE_ASPECT']}:1")
    # A frozen outline's utilization follows the RTL, so only an outline derived from the cells is held to the
    # target utilization.
    if settings["CORE_SIZE"]:
        frozen = [float(v) for v in settings["CORE_SIZE"].split()]
        expect(abs(width - frozen[0]) < 1.0 and abs(height - frozen[1]) < 1.0,
               f"core {width:.1f} x {height:.1f} um is not the frozen {frozen[0]} x {frozen[1]} um")
        notes.append(f"utilization at the floorplan {plan['utilization_pct']}% in the frozen outline")
    else:
        aspect = float(settings["CORE_ASPECT"])
        expect(abs(width / height - aspect) < 0.01, f"outline {width:.1f} x {height:.1f} um is not {aspect}:1")
        expect(abs(plan["utilization_pct"] - target) <= 1.0,
               f"utilization at the floorplan {plan['utilization_pct']}% is not within 1 point of {target}%")
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"].values())
    cell_area = sum((c[4] - c[2]) * (c[5] - c[3]) for c in facts["cells"]
                    if not re.search(r"__(tap|fill|decap)", c[0]))
    notes.append(f"placed utilization {100 * cell_area / (width * height - macro_area):.1f}% "
                 f"(cells over the core less macros)")

    # MACROS AS PLANNED
    macros = {}
    for name, macro in facts["macros"].items():
        match = re.search(r"u_(vc|wc|ls)(\d)\b", name)
        expect(match is not None, f"macro {name} is none of the vc, wc or ls memories")
        if match:
            macros[match.group(1) + match.group(2)] = macro
    expect(set(macros) == set(plan["macros"]), f"macros {sorted(macros)} are not the planned {sorted(plan['macros'])}")
    if set(macros) != set(plan["macros"]):
        return finish(failures, notes, arguments)
    for key, macro in macros.items():
        planned = plan["macros"][key]
        expect(macro["orient"] == planned["orient"], f"{key} is {macro['orient']}, the plan has {planned['orient']}")
        expect(all(abs(a - b) < 0.01 for a, b in zip(macro["box"], planned["box"])),
               f"{key} stands at {macro['box']}, the plan has {planned['box']}")
        expect(macro["status"] in ("FIRM", "LOCKED"), f"{key} is {macro['status']}, not fixed")
        x0, y0, x1, y1 = macro["box"]
        expect(x0 >= core[0] - 0.01 and y0 >= core[1] - 0.01 and x1 <= core[2] + 0.01 and y1 <= core[3] + 0.01,
               f"{key} leaves the core")
        top = (y1 % plan["gcell_um"])
        expect(abs(top - plan["top_edge_offset_um"]) <= 0.2,
               f"{key} top edge is {top:.2f} um above the {plan['gcell_um']} um gcell grid")
    box = {key: macro["box"] for key, macro in macros.items()}
    keys = sorted(box)
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            a, b = box[first], box[second]
            expect(not (a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]), f"{first} overlaps {second}")

    # HALOS AND SLIVERS
    # Every halo must be a hard blockage, and every gap under SLIVER beside a macro must be closed by one, since
    # such rows get no tap.
    hard = [b["box"] for b in facts["blockages"] if not b["soft"]]

    def covered(area):
        return any(h[0] <= area[0] + 0.01 and h[1] <= area[1] + 0.01 and h[2] >= area[2] - 0.01 and
                   h[3] >= area[3] - 0.01 for h in hard)

    for key, (x0, y0, x1, y1) in box.items():
        halo_box = [max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3])]
        expect(covered(halo_box), f"{key} has no hard blockage over its {halo} um halo")
    gaps = []
    for key, (x0, y0, x1, y1) in box.items():
        gaps += [(x0 - core[0], [core[0], y0, x0, y1], f"{key} and the west core edge"),
                 (core[2] - x1, [x1, y0, core[2], y1], f"{key} and the east core edge"),
                 (y0 - core[1], [x0, core[1], x1, y0], f"{key} and the south core edge"),
                 (core[3] - y1, [x0, y1, x1, core[3]], f"{key} and the north core edge")]
    for index, first in enumerate(keys):
        for second in keys[index + 1:]:
            a, b = box[first], box[second]
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                gaps.append((high[1] - low[3], [max(a[0], b[0]), low[3], min(a[2], b[2]), high[1]],
                             f"{first} and {second}"))
            if a[1] < b[3] and b[1] < a[3]:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                gaps.append((high[0] - low[2], [low[2], max(a[1], b[1]), high[0], min(a[3], b[3])],
                             f"{first} and {second}"))
    for size, area, between in gaps:
        if 0.01 < size < sliver:
            expect(covered(area), f"the {size:.1f} um gap between {between} is open, under the {sliver} um limit")

    # KEEP-OUTS
    keepouts = [[m[0] - halo + 0.01, m[1] - halo + 0.01, m[2] + halo - 0.01, m[3] + halo - 0.01]
                for m in box.values()]
    intruders = []
    for cell in facts["cells"]:
        if cell[1] == "NONE":
            continue
        cx, cy = (cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2
        for area in keepouts + hard:
            if area[0] < cx < area[2] and area[1] < cy < area[3]:
                intruders.append(cell)
                break
    rows = set(round(y, 3) for y in facts["rows"])
    legal = all(round(cell[3], 3) in rows for cell in facts["cells"] if cell[1] != "NONE")
    if legal:
        expect(not intruders, f"{len(intruders)} cells lie in a macro halo or a hard blockage, e.g. "
                              f"{intruders[0][0] if intruders else ''}")
    else:
        notes.append(f"cells are not legalized yet; {len(intruders)} of them have their centre in a halo or "
                     f"hard blockage, which detailed placement clears")
    unplaced = [cell for cell in facts["cells"] if cell[1] == "NONE"]
    expect(not unplaced, f"{len(unplaced)} cells are not placed")

    # PINS
    port_problems = {}

    def port_problem(condition, problem, name):
        if not condition:
            port_problems.setdefault(problem, []).append(name)

    for name, port in facts["ports"].items():
        if port["supply"]:
            continue
        plain = name.replace("\\", "")
        wanted = next((side for prefix, side in sorted(SIDES.items(), key=lambda item: -len(item[0]))
                       if plain.startswith(prefix)), None)
        port_problem(wanted is not None, "belong to no interface", plain)
        port_problem(bool(port["shapes"]), "have no pin shape", plain)
        for shape in port["shapes"]:
            side = side_of(shape, die)
            port_problem(side == wanted, f"are on the {side} edge, the plan has {wanted}", plain)
            port_problem(shape[0] in ROUTING, f"are on {shape[0]}, outside the routing layers", plain)
            span = plan["pin_spans"].get(interface_of(plain))
            if span is not None and side == wanted:
                low, high = span["span"]
                along = (shape[1], shape[3]) if side in ("north", "south") else (shape[2], shape[4])
                port_problem(low - 0.01 <= along[0] and along[1] <= high + 0.01,
                             f"lie outside their planned span on the {side} edge", plain)
    for problem, names in sorted(port_problems.items()):
        failures.append(f"{len(names)} ports {problem}: {', '.join(sorted(names)[:4])}"
                        f"{' and more' if len(names) > 4 else ''}")

    # ROUTING LAYERS
    expect(settings["MIN_ROUTING_LAYER"] == "met1" and settings["MAX_ROUTING_LAYER"] == "met5",
           f"signal routing is set to {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, not met1-met5")
    above = {layer: count for layer, count in facts["wire_layers"].items() if layer not in ROUTING + ["li1"]}
    expect(not above, f"signal wires on {sorted(above)}")
    if not facts["wire_layers"]:
        notes.append("no signal wires yet; only the layer settings and pins were judged")

    # SCAN CHAINS
    flops = facts["flops"]
    chains = int(settings["SCAN_CHAINS"])
    ports = {name.replace("\\", ""): port for name, port in facts["ports"].items()}
    by_scd = {}
    for name, flop in flops.items():
        by_scd.setdefault(flop["scd"], []).append(name)
    expect(None not in by_scd, f"{len(by_scd.get(None, []))} scan flops have no scan input")
    seen, lengths = set(), []
    for index in range(chains):
        scan_in, scan_out = ports.get(f"scan_in[{index}]"), ports.get(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            failures.append(f"chain {index} has no scan_in or scan_out port")
            continue
        chain, net = [], scan_in["net"]
        while net is not None and len(by_scd.get(net, [])) == 1 and len(chain) <= len(flops):
            flop = by_scd[net][0]
            if flop in seen:
                failures.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            seen.add(flop)
            net = flops[flop]["q"]
        if net is not None and len(by_scd.get(net, [])) > 1:
            failures.append(f"chain {index} forks at net {net}")
        if not chain:
            failures.append(f"chain {index} holds no flop")
            continue
        lengths.append(len(chain))
        expect(scan_out["net"] == flops[chain[-1]]["q"], f"chain {index} does not end at scan_out[{index}]")
        edges = [flops[flop]["falling"] for flop in chain]
        expect(edges == sorted(edges, reverse=True), f"chain {index} has a falling-edge flop after a rising one")
        last = flops[chain[-1]]
        functional = [sink for sink in last["sinks"] if sink[1] != "SCD" and sink[0] != "port"]
        expect(not (len(functional) == 1 and functional[0][1] == "D" and functional[0][2]),
               f"chain {index} ends on {chain[-1]}, which may be a synchronizer's first stage")
    expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    if lengths:
        expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)} differ by more "
                                                 f"than one flop")
        notes.append(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
    return finish(failures, notes, arguments)


def finish(failures, notes, arguments):
    lines = [f"check_floorplan: {arguments.odb}"] + [f"note: {note}" for note in notes]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"check_floorplan: {'FAIL' if failures else 'PASS'}, {len(failures)} problems")
    if arguments.report:
        open(arguments.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
