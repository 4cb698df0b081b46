#!/usr/bin/env python3
"""Who overflows where: reads a global-route congestion report and its database, sums the overflow by floorplan
region, and for each region ranks the pairs of units (driver unit to sink units) whose nets pass its overflowed
gcells, with the share of those nets that only pass through the region (both ends outside it).

usage: openroad -python congestion_nets.py DATABASE PLAN_JSON CONGESTION_RPT [TOP]
"""
import collections
import json
import re
import sys

import odb

sys.path.insert(0, "flow")
from units import cell_units  # noqa: E402

database, plan_path, report = sys.argv[1:4]
top = int(sys.argv[4]) if len(sys.argv) > 4 else 8
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
plan = json.load(open(plan_path))
regions = dict(plan["regions"])
for name, macro in plan["macros"].items():
    regions[f"over {name}"] = macro["box"]


def region_of(x, y):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "elsewhere"


overflow = collections.Counter()
nets_in = collections.defaultdict(collections.Counter)
sources = []
count = 0
for line in open(report):
    text = line.strip()
    if text.startswith("srcs:"):
        sources = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", text)]
    elif "overflow:" in text:
        count = int(text.rsplit("overflow:", 1)[1])
    elif text.startswith("bbox"):
        x0, y0, x1, y1 = map(float, re.findall(r"-?\d+\.?\d*", text.split("=", 1)[1])[:4])
        where = region_of((x0 + x1) / 2, (y0 + y1) / 2)
        overflow[where] += count
        for name in sources:
            nets_in[where][name] += 1
if not overflow:
    raise SystemExit(f"congestion_nets: no overflow entries read from {report}")

cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
unit = cell_units(block, cells)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        unit[inst.getId()] = inst.getName().split(".")[0][2:] + " macro"


def describe(net):
    driver, sinks, outside = None, set(), True
    for iterm in net.getITerms():
        name = unit.get(iterm.getInst().getId(), "?")
        if iterm.isOutputSignal():
            driver = name
        else:
            sinks.add(name)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = "port"
        else:
            sinks.add("port")
    return f"{driver} -> {','.join(sorted(sinks)) or '-'}"


def passes_through(net, box):
    x0, y0, x1, y1 = box
    for iterm in net.getITerms():
        inst = iterm.getInst()
        ok, x, y = iterm.getAvgXY()
        if not ok:
            x, y = inst.getLocation()
        if x0 <= x / scale <= x1 and y0 <= y / scale <= y1:
            return False
    return True


total = sum(overflow.values())
print(f"congestion_nets: {total} overflow in {report}, database {database}")
for where, amount in overflow.most_common():
    pairs = collections.Counter()
    through = 0
    seen = nets_in[where]
    for name, hits in seen.items():
        net = block.findNet(name)
        if net is None:
            continue
        pairs[describe(net)] += hits
        if where in regions and passes_through(net, regions[where]):
            through += hits
    hits_total = sum(seen.values())
    print(f"\n{where}: overflow {amount} ({100 * amount / total:.0f}%), {len(seen)} nets, "
          f"{100 * through / max(hits_total, 1):.0f}% of net visits pass through without a pin there")
    for pair, hits in pairs.most_common(top):
        print(f"  {100 * hits / max(hits_total, 1):5.1f}%  {pair}")
