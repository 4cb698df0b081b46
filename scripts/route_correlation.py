#!/usr/bin/env python3
"""Compares the global-route estimate of chosen nets with their detailed routes and extraction.

route_correlation.py PREFIX OUT: reads PREFIX_nets.txt, PREFIX_routed_lengths.csv, PREFIX_global_lengths.csv,
PREFIX_estimate.spef and PREFIX_extract.spef as flow/route_correlation.tcl writes them, and writes a table by
net class to OUT.
"""
import csv
import re
import statistics
import sys


def read_spef(path, wanted):
    """{net: (total capacitance in pF, summed resistance in ohm)} for the nets named in wanted."""
    names = {}
    found = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            line = line.strip()
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*") and re.match(r"^\*\d+\s", line) and section is None:
                key, name = line.split(None, 1)
                names[key] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key).replace("\\", "")
                net = name if name in wanted else None
                if net:
                    found[net] = [float(total) * cap_scale, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = "done"
            elif section == "res" and net and line and not line.startswith("*"):
                found[net][1] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None:
        raise SystemExit(f"route_correlation: no units in {path}")
    return found


def read_lengths(path):
    """{net: {column: value}} from report_wire_length -verbose -file."""
    rows = [line.replace(",", " ").split() for line in open(path) if line.strip()]
    if len(rows) < 2:
        raise SystemExit(f"route_correlation: no net in {path}")
    header = rows[0]
    if "net" not in header or "total_wl" not in header:
        raise SystemExit(f"route_correlation: unexpected header in {path}: {header}")
    lengths = {}
    for row in rows[1:]:
        entry = dict(zip(header, row))
        lengths[entry["net"].replace("\\", "")] = entry
    return lengths


LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def shares(entry):
    total = sum(float(entry.get(f"{layer}_wl", 0)) for layer in LAYERS)
    return [float(entry.get(f"{layer}_wl", 0)) / total if total else 0.0 for layer in LAYERS]


def main():
    prefix, out = sys.argv[1:3]
    kinds = {}
    for line in open(f"{prefix}_nets.txt"):
        kind, name = line.split(None, 1)
        kinds[name.strip().replace("\\", "")] = kind
    estimate = read_spef(f"{prefix}_estimate.spef", kinds)
    extract = read_spef(f"{prefix}_extract.spef", kinds)
    routed = read_lengths(f"{prefix}_routed_lengths.csv")
    guided = read_lengths(f"{prefix}_global_lengths.csv")

    lines = ["class   nets  guide um  routed um  routed/guide  C est pF  C ext pF  C ext/est  R est kohm  R ext kohm  "
             "R ext/est  layers guide met1-5 %          layers routed met1-5 %"]
    missing = []
    worst = []
    for kind in ("path", "long", "clock"):
        names = [name for name, value in kinds.items() if value == kind]
        both = [name for name in names if name in estimate and name in extract and name in routed and name in guided]
        missing += [name for name in names if name not in both]
        if not both:
            lines.append(f"{kind:6s} {0:5d}")
            continue
        guide = sum(float(guided[name]["total_wl"]) for name in both)
        route = sum(float(routed[name]["total_wl"]) for name in both)
        c_est = sum(estimate[name][0] for name in both)
        c_ext = sum(extract[name][0] for name in both)
        r_est = sum(estimate[name][1] for name in both) / 1e3
        r_ext = sum(extract[name][1] for name in both) / 1e3
        guide_layers = [sum(float(guided[name].get(f"{layer}_wl", 0)) for name in both) / guide * 100 for layer in LAYERS]
        route_layers = [sum(float(routed[name].get(f"{layer}_wl", 0)) for name in both) / route * 100 for layer in LAYERS]
        lines.append(f"{kind:6s} {len(both):5d} {guide:9.0f} {route:10.0f} {route / guide:13.2f} {c_est:9.2f} "
                     f"{c_ext:9.2f} {c_ext / c_est:10.2f} {r_est:11.1f} {r_ext:11.1f} {r_ext / r_est:10.2f}  "
                     f"{' '.join(f'{share:4.0f}' for share in guide_layers)}   "
                     f"{' '.join(f'{share:4.0f}' for share in route_layers)}")
        for name in both:
            length = float(guided[name]["total_wl"])
            if length > 0:
                worst.append((float(routed[name]["total_wl"]) / length, name, kind, length,
                              float(routed[name]["total_wl"]), extract[name][0] / max(estimate[name][0], 1e-9)))
    lines.append("")
    lines.append("nets with the most routed wire against their guides (over 200 um of guide)")
    for ratio, name, kind, length, route, cap in sorted((entry for entry in worst if entry[3] > 200), reverse=True)[:15]:
        lines.append(f"  {name} ({kind}): guide {length:.0f} um, routed {route:.0f} um ({ratio:.2f}), C ext/est {cap:.2f}")
    lines.append("")
    lines.append(f"{len(missing)} of {len(kinds)} chosen nets missing from a file: {' '.join(missing[:10])}")
    open(out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))
    if len(missing) > len(kinds) // 20:
        raise SystemExit(f"route_correlation: {len(missing)} of {len(kinds)} nets missing")


if __name__ == "__main__":
    main()
