import argparse
import collections
import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from units import cell_units  # noqa: E402
from cut_lines import tracks  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True, help="a placed database with repair, scan and the clock tree")
parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan to budget")
parser.add_argument("--placed", action="store_true",
                    help="count at the cells' and pins' own places in a database of the budgeted floorplan")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
plan = json.load(open(arguments.plan))

# NET KINDS
# By the names that the flow gives the cells it adds: fanout trees (fanout_tree.py), repair buffers, hold
# buffers, port buffers and the clock tree.
KINDS = (("clock", r"^(clkbuf|delaybuf|clkload)"), ("fanout tree", r"^fanout_"), ("hold", r"^hold\d"),
         ("repair", r"^(wire|load_slew|max_cap|max_length|rebuffer|split)\d"), ("port", r"^(input|output)\d"))


def kind(net):
    if net.getSigType() == "CLOCK" or any(iterm.getMTerm().getName() in ("CLK", "GATE_N") and
                                          iterm.getInst().getMaster().getName().find("dlclkp") < 0
                                          for iterm in net.getITerms() if iterm.isInputSignal() and
                                          iterm.getMTerm().getName() == "CLK"):
        return "clock"
    if any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
        return "scan"
    if any(iterm.getInst().getMaster().getName().find("dlclkp") >= 0 for iterm in net.getITerms()):
        return "clock gate"
    for name, pattern in KINDS:
        if any(re.match(pattern, iterm.getInst().getName()) for iterm in net.getITerms()):
            return name
    return "signal"


# PLACES IN THE BUDGETED FLOORPLAN
# A cell stands at the centre of its unit's group, a macro pin where the plan puts it, a port at the middle of
# its interface's span.
cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
unit = cell_units(block, cells)
group_of = {name: group for group, item in plan["groups"].items() for name in item["units"]}
centre = {group: ((item["box"][0] + item["box"][2]) / 2, (item["box"][1] + item["box"][3]) / 2)
          for group, item in plan["groups"].items()}
for inst in block.getInsts():
    if inst.getMaster().isBlock() and not arguments.placed:
        key = re.search(r"u_(vc|wc|ls)(\d)\b", inst.getName())
        item = plan["macros"][key.group(1) + key.group(2)]
        inst.setPlacementStatus("PLACED")
        inst.setOrient(item["orient"])
        inst.setLocation(int(item["box"][0] * units), int(item["box"][1] * units))
PREFIXES = (("m_axis_", "stream"), ("m_axi_", "axi"), ("side_", "side"), ("csr_", "register port"),
            ("reg_", "register port"), ("scan_", "test"), ("test_mode", "test"), ("clk", "clocks"),
            ("rst_n", "clocks"))
unplaced = collections.Counter()


def place(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock() or arguments.placed:
        box = iterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
    name = unit.get(inst.getId())
    if inst.getName().startswith("u_window_cache.bank_write_"):
        name = "window_writes"
    if group_of.get(name) is None:
        unplaced[name] += 1
        return None
    return centre[group_of[name]]


def port_place(bterm):
    if arguments.placed:
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)
    name = bterm.getName().replace("\\", "")
    interface = next((value for prefix, value in PREFIXES if name.startswith(prefix)), None)
    box = plan["pins"].get(interface)
    return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# CROSSINGS
def crosses(points, line):
    (x0, y0), (x1, y1) = line["from"], line["to"]
    if y0 == y1:
        inside = [p for p in points if min(x0, x1) <= p[0] <= max(x0, x1)]
        return len({p[1] > y0 for p in points}) == 2 and inside
    inside = [p for p in points if min(y0, y1) <= p[1] <= max(y0, y1)]
    return len({p[0] > x0 for p in points}) == 2 and inside


counts = {line["name"]: collections.Counter() for line in plan["cut_lines"]}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = [p for p in (place(iterm) for iterm in net.getITerms()) if p is not None]
    points += [p for p in (port_place(bterm) for bterm in net.getBTerms()) if p is not None]
    if len(points) < 2:
        continue
    net_kind = kind(net)
    for line in plan["cut_lines"]:
        if crosses(points, line):
            counts[line["name"]][net_kind] += 1

macros = {key.upper(): item["box"] for key, item in plan["macros"].items()}
kinds = ["signal", "repair", "fanout tree", "hold", "port", "scan", "clock gate", "clock"]
lines = [f"Generated by scripts/cut_demand.py from {os.path.basename(arguments.database)} and the floorplan's plan; "
         f"do not edit.", "",
         ("Nets of the database that cross each line of the plan, at their pins' places, by kind of net, against "
          "the tracks kept across the line." if arguments.placed else
          "Nets of the database that cross each line of the plan, with every cell at its unit's group and every "
          "macro pin where the plan puts it, by kind of net, against the tracks kept across the line."),
         f"{'line':<34} " + " ".join(f"{k:>11}" for k in kinds) + f" {'total':>6} {'kept':>6} {'use_pct':>7}"]
for line in plan["cut_lines"]:
    length, blocked, layers = tracks(line, macros)
    kept = sum(k for _, k in layers.values())
    total = sum(counts[line["name"]].values())
    lines.append(f"{line['name']:<34} " + " ".join(f"{counts[line['name']][k]:>11}" for k in kinds) +
                 f" {total:>6} {kept:>6} {100 * total / max(kept, 1):>7.1f}")
if unplaced:
    lines.append("")
    lines.append("cells of units in no group of the plan (left out): " +
                 ", ".join(f"{name} {count}" for name, count in unplaced.most_common()))
open(arguments.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
