#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: unit_cells.py STAT.json REPORT.txt")
    stat = json.load(open(sys.argv[1]))
    modules = stat.get("modules")
    if not modules:
        raise SystemExit(f"unit_cells: {sys.argv[1]} has no modules")

    # read_slang names each elaborated module TYPE$deint.PATH, so the top's units have a path of one level
    rows = []
    top = None
    for name, figures in modules.items():
        name = name.lstrip("\\")
        cells = int(figures["num_cells"]["count"])
        area = float(figures["num_cells"]["area"])
        if name == "deint":
            top = (cells, area, int(figures["num_cells"]["local_count"]), float(figures["num_cells"]["local_area"]))
            continue
        if "$" not in name:
            raise SystemExit(f"unit_cells: module {name} has no instance path in its name")
        kind, path = name.split("$", 1)
        parts = path.split(".")
        if parts[0] != "deint":
            raise SystemExit(f"unit_cells: module {name} is not under deint")
        if len(parts) == 2:
            rows.append((parts[1], kind, cells, area))
    if top is None or not rows:
        raise SystemExit(f"unit_cells: no top or no unit in {sys.argv[1]}")

    rows.sort(key=lambda row: -row[2])
    unit_total = sum(row[2] for row in rows)
    lines = [f"{'instance':<20} {'module':<16} {'cells':>8} {'area_um2':>12}"]
    for instance, kind, cells, area in rows:
        lines.append(f"{instance:<20} {kind:<16} {cells:>8} {area:>12.1f}")
    lines.append(f"{'(top level)':<20} {'deint':<16} {top[2]:>8} {top[3]:>12.1f}")
    lines.append(f"{'total':<20} {'':<16} {top[0]:>8} {top[1]:>12.1f}")
    if unit_total + top[2] != top[0]:
        raise SystemExit(f"unit_cells: units add up to {unit_total + top[2]} cells, the design has {top[0]}")
    lines.append("Cells counted after mapping, before flattening, buffering and scan; macros count as cells "
                 "without area.")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
