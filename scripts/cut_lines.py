#!/usr/bin/env python3
import argparse
import collections
import json
import os
import subprocess
import sys
import tempfile

# Macro wrappers and the macros inside them, by the unit that holds the wrapper.
WRAPPERS = {
    "u_window_cache": {"u_wc0": "WC0", "u_wc1": "WC1", "u_wc2": "WC2", "u_wc3": "WC3"},
    "u_line_store": {"u_ls0": "LS0", "u_ls1": "LS1"},
    "u_vector_cache": {"u_vc0": "VC0", "u_vc1": "VC1"},
}

# The window cache's write registers stand apart from its read side: they take the fetch's beats and drive
# the banks' port 0, so they are counted as a unit of their own.
SPLITS = {"u_window_cache": ("window_writes", ("bank_write_",))}

INTERFACES = (("m_axi_", "axi"), ("m_axis_", "stream"), ("side_", "side"), ("csr_", "register port"),
              ("reg_", "register port"), ("scan_", "test"), ("test_mode", "test"), ("clk", "clocks"),
              ("rst_n", "clocks"))

# Tracks a um of line on each layer that runs across it, and the share that global routing keeps after the
# flow's layer adjustments and the supply straps (1.6 um on met4 every 54.28 um and on met5 every 54.4 um).
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
DIRECTION = {"met1": "h", "met2": "v", "met3": "h", "met4": "v", "met5": "h"}
KEPT = {"met1": 0.55, "met2": 0.65, "met3": 0.90, "met4": 0.86, "met5": 0.79}


def elaborate(files, top, libraries):
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "top.json")
        script = "".join(f"read_liberty -lib {path}; " for path in libraries)
        script += (f"read_slang --keep-hierarchy --top {top} {' '.join(files)}; hierarchy -top {top}; "
                  f"write_json {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"cut_lines: elaboration failed\n{run.stderr[-2000:]}")
        return json.load(open(netlist))


def interface(port):
    return next((name for prefix, name in INTERFACES if port.startswith(prefix)), port)


def endpoint(instance, port, splits):
    unit = instance[2:] if instance.startswith("u_") else instance
    part = splits.get(instance)
    if part and port.startswith(part[1]):
        return part[0]
    return unit


def connectivity(netlist, top):
    """Bits between units, macro ports and pin interfaces, as a counter of endpoint pairs, and the nets."""
    modules = netlist["modules"]
    top_module = modules[top]
    nets = collections.defaultdict(set)
    for name, port in top_module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                nets[("top", bit)].add("pins " + interface(name))
    for instance, cell in top_module["cells"].items():
        if instance == "u_vector_cache" or instance.startswith("$"):
            continue
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    nets[("top", bit)].add(endpoint(instance, port, SPLITS))

    # Macro ports: each wrapper port bit is one net between the macro and the unit around it. The vector
    # cache has no logic of its own, so its wrappers' ports are the top-level nets.
    for instance, wrappers in WRAPPERS.items():
        unit_module = modules[top_module["cells"][instance]["type"]]
        for wrapper, macro in wrappers.items():
            cell = unit_module["cells"][wrapper]
            for port, bits in cell["connections"].items():
                if port == "clk":
                    continue
                owner = f"{macro} port {port[1]}"
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if instance == "u_vector_cache":
                        outer = next((p for p, b in unit_module["ports"].items() if bit in b["bits"]), None)
                        if outer is None:
                            continue
                        top_bits = top_module["cells"][instance]["connections"][outer]
                        key = ("top", top_bits[unit_module["ports"][outer]["bits"].index(bit)])
                    else:
                        key = (instance, bit)
                        if instance == "u_window_cache" and port.startswith("p0_"):
                            nets[key].add("window_writes")
                        else:
                            nets[key].add(endpoint(instance, port, SPLITS))
                    nets[key].add(owner)
    pairs = collections.Counter()
    for ends in nets.values():
        ends = sorted(ends)
        for i, first in enumerate(ends):
            for second in ends[i + 1:]:
                pairs[(first, second)] += 1
    return pairs, [frozenset(ends) for ends in nets.values() if len(ends) > 1]


# CUT LINES
def tracks(line, macros):
    """Tracks that cross a straight line, by layer, less the macros' met1 to met4 and the flow's share."""
    (x0, y0), (x1, y1) = line["from"], line["to"]
    across = "v" if y0 == y1 else "h"
    low, high = (x0, x1) if y0 == y1 else (y0, y1)
    covered = []
    for box in macros.values():
        if y0 == y1 and box[1] <= y0 <= box[3]:
            covered.append((max(low, box[0]), min(high, box[2])))
        elif x0 == x1 and box[0] <= x0 <= box[2]:
            covered.append((max(low, box[1]), min(high, box[3])))
    blocked = sum(max(0.0, b - a) for a, b in covered)
    length = high - low
    result = {}
    for layer, pitch in PITCH.items():
        if DIRECTION[layer] != across:
            continue
        open_length = length if layer == "met5" else length - blocked
        result[layer] = (int(open_length / pitch), int(open_length / pitch * KEPT[layer]))
    return length, blocked, result


def side(point, line):
    (x0, y0), (x1, y1) = line["from"], line["to"]
    return point[1] > y0 if y0 == y1 else point[0] > x0


def crossing(line, places, nets):
    count = 0
    for ends in nets:
        sides = {side(places[end], line) for end in ends if end in places}
        if len(sides) == 2:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro Liberty, as black boxes")
    parser.add_argument("--plan", help="floorplan.json of the flow, for the cut-line budget")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    design = json.load(open(arguments.design))
    netlist = elaborate(design["files"], design["top"], arguments.liberty)
    pairs, nets = connectivity(netlist, design["top"])

    lines = ["Generated by scripts/cut_lines.py from the RTL of design.json" +
             (" and the floorplan's plan" if arguments.plan else "") + "; do not edit.", "",
             "CONNECTIONS (bits; clocks left out)", f"{'from':<22} {'to':<22} {'bits':>6}"]
    for (first, second), bits in sorted(pairs.items(), key=lambda item: -item[1]):
        lines.append(f"{first:<22} {second:<22} {bits:>6}")

    if arguments.plan:
        plan = json.load(open(arguments.plan))
        macros = {key.upper(): item["box"] for key, item in plan["macros"].items()}
        places = {}
        # Port 0 data lies on the south edge in R0, so on the north edge once the macro is flipped (MX).
        for key, item in plan["macros"].items():
            x0, y0, x1, y1 = item["box"]
            south, north = ((x0 + x1) / 2, y0 - 1), ((x0 + x1) / 2, y1 + 1)
            flipped = item["orient"] in ("MX", "R180")
            places[f"{key.upper()} port 0"] = north if flipped else south
            places[f"{key.upper()} port 1"] = south if flipped else north
        for group in plan["groups"].values():
            x0, y0, x1, y1 = group["box"]
            for unit in group["units"]:
                places[unit] = ((x0 + x1) / 2, (y0 + y1) / 2)
        for name, box in plan["pins"].items():
            places["pins " + name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        missing = sorted({end for ends in nets for end in ends} - set(places))
        if missing:
            sys.exit(f"cut_lines: no place in the plan for {', '.join(missing)}")
        lines += ["", "CUT LINES (nets that cross against the tracks that cross, raw and kept after the flow's "
                  "adjustments and straps)",
                  f"{'line':<34} {'length_um':>9} {'over_macros':>11} {'nets':>5} {'tracks':<34} "
                  f"{'kept':>5} {'use_pct':>7}"]
        for line in plan["cut_lines"]:
            length, blocked, layers = tracks(line, macros)
            nets_across = crossing(line, places, nets)
            kept = sum(k for _, k in layers.values())
            text = " ".join(f"{layer} {raw}" for layer, (raw, _) in layers.items())
            lines.append(f"{line['name']:<34} {length:>9.1f} {blocked:>11.1f} {nets_across:>5} {text:<34} "
                         f"{kept:>5} {100 * nets_across / max(kept, 1):>7.1f}")
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
