#!/usr/bin/env python3
"""Counts global-route guides that the detailed router cannot follow over a macro.

openroad -python scripts/macro_guides.py ODB REPORT [--fail]

Over an SRAM only met5 is free, between the supply straps, so a guide there must run straight along met5 across
the macro. A net is counted when one of its guides lies over a macro's interior (15 um in from its edge, where
the pins and the halo leave room) on a layer below met5, or when its met5 guides there span more than one gcell
across the straps (a jog or a turn). With --fail the script
exits non-zero when any net is counted.
"""
import sys

import odb
from openroad import Design, Tech


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    odb_file, report_file = arguments
    tech = Tech()
    design = Design(tech)
    design.readDb(odb_file)
    block = design.getBlock()

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not macros:
        raise SystemExit("macro_guides: no macro in the design")

    depth = 15 * block.getDbUnitsPerMicron()
    lines = []
    counted = {}
    guides_seen = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        per_macro = {}
        for guide in net.getGuides():
            guides_seen += 1
            box = guide.getBox()
            layer = guide.getLayer().getName()
            for name, x0, y0, x1, y1 in macros:
                if box.xMax() <= x0 or box.xMin() >= x1 or box.yMax() <= y0 or box.yMin() >= y1:
                    continue
                if layer != "met5":
                    # Pins lie on the macro's edge, so a lower guide counts only deeper in than DEPTH.
                    if box.xMax() > x0 + depth and box.xMin() < x1 - depth and \
                            box.yMax() > y0 + depth and box.yMin() < y1 - depth:
                        counted.setdefault(net.getName(), set()).add(f"{layer} over {name}")
                    continue
                if box.xMax() > x0 + depth and box.xMin() < x1 - depth and \
                        box.yMax() > y0 + depth and box.yMin() < y1 - depth:
                    per_macro.setdefault(name, []).append(box)
        for name, boxes in per_macro.items():
            low = min(box.yMin() for box in boxes)
            high = max(box.yMax() for box in boxes)
            row = min(box.yMax() - box.yMin() for box in boxes)
            if high - low > row:
                counted.setdefault(net.getName(), set()).add(f"met5 jog over {name}")
    if guides_seen == 0:
        raise SystemExit("macro_guides: the database holds no guides")

    for name in sorted(counted):
        lines.append(f"{name}: {', '.join(sorted(counted[name]))}")
    lines.append(f"macro_guides: {len(counted)} nets with guides that cannot be routed over a macro "
                 f"({guides_seen} guides read, {len(macros)} macros)")
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(lines[-1])
    if "--fail" in sys.argv and counted:
        sys.exit(1)


main()
