import json
import os
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import cell_units  # noqa: E402

source, target, report = sys.argv[1:4]
halo = float(os.environ["MACRO_HALO"])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
halo_dbu = int(halo * units)

# ROWS AND WHAT ALREADY STANDS IN THEM
rows = []
for row in block.getRows():
    box = row.getBBox()
    rows.append({"box": box, "site": row.getSite().getWidth(), "orient": row.getOrient(), "taken": []})
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        for row in rows:
            if row["box"].yMin() == box.yMin() and row["box"].xMin() <= box.xMin() < row["box"].xMax():
                row["taken"].append((box.xMin(), box.xMax()))


def free_spot(row, want, width):
    """Site-aligned x nearest want where width fits in the row, or None."""
    origin, end, site = row["box"].xMin(), row["box"].xMax(), row["site"]
    best = None
    base = origin + round((want - origin) / site) * site
    for step in range(0, 400):
        for x in ((base + step * site, base - step * site) if step else (base,)):
            if x < origin or x + width > end:
                continue
            if all(x + width <= low or x >= high for low, high in row["taken"]):
                best = x
                break
        if best is not None:
            return best
    return None


# CAPTURE AND WRITE REGISTERS
# Each flop whose D is a memory's read data is put in the first free row beyond the halo, under its pin, and
# held there through global placement, so that the half-cycle read path is mostly the macro's own delay. A flop
# that drives a memory's write data and nothing else is held beside its pin the same way: left to the placer,
# write registers for a bank's far face were placed across the macro, and their nets were routed over it.
def register(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    name = iterm.getMTerm().getName()
    if name.startswith("dout"):
        flops = [sink for sink in net.getITerms()
                 if sink.getMTerm().getName() == "D" and sink.getInst().findITerm("SCD") is not None]
        return flops[0].getInst() if len(flops) == 1 else None
    if name.startswith("din"):
        # Flops without an enable cell hold their value through a gate on Q, which may share the net.
        ends = list(net.getITerms())
        drivers = [end for end in ends if end.isOutputSignal()]
        macros = [end for end in ends if end.getInst().getMaster().isBlock()]
        if len(drivers) == 1 and len(macros) == 1 and len(ends) <= 4 and \
                drivers[0].getInst().findITerm("SCD") is not None:
            return drivers[0].getInst()
    return None


placed = []
skipped = []
for macro in block.getInsts():
    if not macro.getMaster().isBlock():
        continue
    macro_box = macro.getBBox()
    for iterm in macro.getITerms():
        flop = register(iterm)
        if flop is None or flop.getPlacementStatus() == "FIRM":
            continue
        pin = iterm.getBBox()
        above = pin.yMin() > (macro_box.yMin() + macro_box.yMax()) // 2
        candidates = [row for row in rows if row["box"].xMin() <= pin.xMin() < row["box"].xMax()]
        if above:
            candidates = sorted((row for row in candidates if row["box"].yMin() >= macro_box.yMax() + halo_dbu),
                                key=lambda row: row["box"].yMin())
        else:
            candidates = sorted((row for row in candidates if row["box"].yMax() <= macro_box.yMin() - halo_dbu),
                                key=lambda row: -row["box"].yMin())
        width = flop.getMaster().getWidth()
        for row in candidates[:6]:
            x = free_spot(row, (pin.xMin() + pin.xMax()) // 2 - width // 2, width)
            if x is not None:
                flop.setOrient(row["orient"])
                flop.setLocation(x, row["box"].yMin())
                flop.setPlacementStatus("FIRM")
                row["taken"].append((x, x + width))
                distance = abs(row["box"].yMin() - (macro_box.yMax() if above else macro_box.yMin())) / units
                placed.append((flop.getName(), macro.getName(), iterm.getMTerm().getName(), distance))
                break
        else:
            skipped.append((flop.getName(), macro.getName(), iterm.getMTerm().getName()))

if not placed:
    print("capture_place: no capture or write register found")

# UNITS BY CONNECTION
cells = [inst for inst in block.getInsts()
         if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED")]
unit = cell_units(block, cells)

# SEEDS FOR GLOBAL PLACEMENT
# Every cell starts in its unit group's region of the floorplan, spread evenly over the free rows there, and
# global placement starts from these seeds (no initial placement). Its density force then keeps each group on
# its side of the macro tiers: from the netlist alone, the initial placement put cells of one unit on both
# sides of a tier, and global routing took their nets straight over the macro.
plan = json.load(open(os.path.join(os.path.dirname(source), "floorplan.json")))
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
random = numpy.random.default_rng(1)


def free_point(boxes):
    weights = numpy.array([(box[2] - box[0]) * (box[3] - box[1]) for box in boxes])
    for _ in range(1000):
        box = boxes[random.choice(len(boxes), p=weights / weights.sum())]
        x = int(random.uniform(box[0], box[2]) * units)
        y = int(random.uniform(box[1], box[3]) * units)
        if not any(m.xMin() - halo_dbu <= x <= m.xMax() + halo_dbu and m.yMin() - halo_dbu <= y <= m.yMax() + halo_dbu
                   for m in macro_boxes):
            return x, y
    return None


seeded = {}
for inst in cells:
    name = unit.get(inst.getId())
    point = free_point(plan["seeds"].get(name, [plan["core"]]))
    if point is None:
        continue
    inst.setLocation(*point)
    inst.setPlacementStatus("PLACED")
    seeded[name if name in plan["seeds"] else "free"] = seeded.get(name if name in plan["seeds"] else "free", 0) + 1
print(f"capture_place: global placement seeds by unit {seeded}")
odb.write_db(tech.getDB(), target)
with open(report, "w") as handle:
    handle.write(f"{'register':<60} {'macro pin':<50} {'distance_um':>11}\n")
    for flop, macro, pin, distance in sorted(placed):
        handle.write(f"{flop:<60} {macro + '/' + pin:<50} {distance:>11.2f}\n")
    for flop, macro, pin in sorted(skipped):
        handle.write(f"{flop:<60} {macro + '/' + pin:<50} {'no row':>11}\n")
print(f"capture_place: {len(placed)} capture and write registers placed beside their macro pins, {len(skipped)} left to "
      f"the placer where no row lies beyond the macro edge")
