#!/usr/bin/env python3
"""Wire length by layer of chosen nets, from the guides of a global route or the wires of a detailed route.

openroad -python scripts/route_lengths.py guides ODB PREFIX
python3 scripts/route_lengths.py wires DEF PREFIX

wires reads the routed DEF, since the Python binding has no iterator over a net's wire shapes, and adds the 500
longest routed signal nets to PREFIX_nets.txt as kind 'long'. Writes PREFIX_global_lengths.csv or
PREFIX_routed_lengths.csv: net, total and met1 to met5 in um.
"""
import re
import sys

LAYERS = ["met1", "met2", "met3", "met4", "met5"]


def def_lengths(path):
    """{net: {layer: um}} of the regular wiring in a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    found = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        tokens = block.replace(";", " ; ").split()
        name = tokens[0]
        lengths = dict.fromkeys(LAYERS, 0.0)
        layer = None
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                last = None
                index += 2
                continue
            if token == "RECT" or token == "VIRTUAL":
                index += 6 if token == "RECT" else 5
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
                index = close + 1
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER"):
                layer = None
            index += 1
        found[name.replace("\\", "")] = lengths
    if not found:
        raise SystemExit(f"route_lengths: no net in {path}")
    return found


def guide_lengths(net, units):
    # A guide covers the gcells of one segment, so its length is its long side less one gcell.
    lengths = dict.fromkeys(LAYERS, 0.0)
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer in lengths:
            box = guide.getBox()
            lengths[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / units
    return lengths


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("guides", "wires"):
        raise SystemExit(__doc__)
    mode, odb_file, prefix = sys.argv[1:]
    kinds = {}
    for line in open(f"{prefix}_nets.txt"):
        kind, name = line.split(None, 1)
        kinds[name.strip().replace("\\", "")] = kind
    if mode == "wires":
        table = def_lengths(odb_file)
        ranked = sorted(((sum(lengths.values()), name) for name, lengths in table.items()), reverse=True)
        for _, name in ranked[:500]:
            kinds.setdefault(name, "long")
        with open(f"{prefix}_nets.txt", "w") as nets:
            nets.write("".join(f"{kind} {name}\n" for name, kind in kinds.items()))
    else:
        from openroad import Design, Tech
        tech = Tech()
        design = Design(tech)
        design.readDb(odb_file)
        block = design.getBlock()
        units = block.getDbUnitsPerMicron()
        table = {}
        for net in block.getNets():
            name = net.getName().replace("\\", "")
            if name in kinds:
                table[name] = guide_lengths(net, units)

    rows = ["net total_wl " + " ".join(f"{layer}_wl" for layer in LAYERS)]
    for name in kinds:
        if name in table:
            lengths = table[name]
            rows.append(f"{name} {sum(lengths.values()):.1f} " + " ".join(f"{lengths[layer]:.1f}" for layer in LAYERS))
    out = f"{prefix}_{'routed' if mode == 'wires' else 'global'}_lengths.csv"
    with open(out, "w") as table:
        table.write("\n".join(rows) + "\n")
    print(f"route_lengths: {len(rows) - 1} nets written to {out}")


main()
