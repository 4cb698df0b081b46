import collections
import json
import re
import sys

import odb

database, plan_path, report = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
plan = json.load(open(plan_path))


def area(box):
    return box.dx() * box.dy() / units / units


# CELLS BY KIND
kinds = collections.Counter()
areas = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        kind = "macro"
    elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or "__fill_" in name or "__tap" in name:
        kind = "tap" if "tap" in name else "fill"
    elif "__decap_" in name:
        kind = "decap"
    elif re.fullmatch(r"hold\d+", inst.getName()):
        # repair_timing -hold names the buffers it inserts hold1, hold2 and so on
        kind = "hold buffer"
    elif name.startswith(("sky130_fd_sc_hd__buf_", "sky130_fd_sc_hd__clkbuf_")):
        kind = "buffer"
    elif inst.findITerm("SCD") is not None:
        kind = "scan flop"
    else:
        kind = "logic"
    kinds[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight() / units / units

core = area(block.getCoreArea())
die = area(block.getDieArea())
standard = ("buffer", "hold buffer", "scan flop", "logic")
cells = sum(areas[k] for k in standard)
count = sum(kinds[k] for k in standard)
free = core - areas["macro"]
lines = [
    f"database {database}",
    f"die_um {block.getDieArea().dx() / units:.2f} x {block.getDieArea().dy() / units:.2f}",
    f"core_um {block.getCoreArea().dx() / units:.2f} x {block.getCoreArea().dy() / units:.2f}",
    f"core_area_um2 {core:.0f}",
    f"macro_area_um2 {areas['macro']:.0f}",
    f"cell_area_um2 {cells:.0f}",
    f"placed_cells {count}",
    f"utilization_pct {100 * cells / free:.2f}  (cells over core less macros; plan {plan['settings']['CORE_UTILIZATION']} at the first synthesis)",
    f"utilization_all_pct {100 * (cells + areas['tap'] + areas['macro']) / core:.2f}  (cells, taps and macros over the core)",
    f"outline_aspect {block.getCoreArea().dx() / block.getCoreArea().dy():.3f}  (plan {plan['settings']['CORE_ASPECT']})",
    f"hold_buffers {kinds['hold buffer']}",
    f"hold_buffer_area_um2 {areas['hold buffer']:.0f}",
    f"hold_buffer_area_pct {100 * areas['hold buffer'] / cells:.2f}  (of the standard-cell area, fill and taps excluded)",
    f"hold_buffer_count_pct {100 * kinds['hold buffer'] / count:.2f}  (of the standard cells)",
]
for kind in ("logic", "scan flop", "buffer", "hold buffer", "tap", "decap", "fill", "macro"):
    lines.append(f"{kind:<11} {kinds[kind]:>8} {areas[kind]:>12.0f} um2")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
