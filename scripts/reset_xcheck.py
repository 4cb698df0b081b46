#!/usr/bin/env python3
import argparse
import json
import re
import os
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
MACRO_MODELS = [
    os.path.join(KIT, "sky130_sram_macros", "verilog", "sky130_sram_2kbyte_1rw1r_32x512_8.v"),
    os.path.join(KIT, "sky130_sram_macros", "verilog", "sky130_sram_1kbyte_1rw1r_32x256_8.v"),
]
CELL_MODELS = [
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
]


def bus_wrapped(netlist, out):
    # A flat netlist has one port a bit, so it is renamed and wrapped in a
    # module with the RTL's bus ports.
    text = open(netlist).read()
    header = re.search(r"^module deint\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"xcheck: no module deint in {netlist}")
    ports = {}
    for kind, name in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\\?\S+)\s*;", text[header.end():], re.M):
        bit = re.fullmatch(r"\\?(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name.lstrip("\\"), None)
        entry = ports.setdefault(base, [kind, set()])
        if index is not None:
            entry[1].add(index)
        if base == "endmodule":
            break
    renamed = os.path.join(out, "deint_netlist.v")
    open(renamed, "w").write(text[:header.start()] + "module deint_netlist (" + header.group(1) + ");" + text[header.end():])
    lines = ["module deint ("]
    lines.append(",\n".join(f"  {kind} [{max(bits)}:0] {base}" if bits else f"  {kind} {base}" for base, (kind, bits) in ports.items()))
    lines.append(");")
    connections = []
    for base, (kind, bits) in ports.items():
        if bits:
            connections += [f"    .\\{base}[{index}] ({base}[{index}])" for index in sorted(bits)]
        else:
            connections.append(f"    .{base} ({base})")
    lines.append("  deint_netlist u_netlist (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    wrapper = os.path.join(out, "deint_wrapper.v")
    open(wrapper, "w").write("\n".join(lines) + "\n")
    return [renamed, wrapper]


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of deint")
    parser.add_argument("--netlist", help="a gate-level netlist in place of the RTL")
    parser.add_argument("--out", default="build/xcheck")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.netlist:
        if not os.path.exists(arguments.netlist):
            sys.exit(f"xcheck: missing {arguments.netlist}")
        sources = bus_wrapped(arguments.netlist, arguments.out)
    else:
        sources = json.load(open("design.json"))["files"]
    for path in sources + MACRO_MODELS + CELL_MODELS:
        if not os.path.exists(path):
            sys.exit(f"xcheck: missing {path}")

    # Icarus wants the macro's memory declared before its first use, so the
    # run-time copy of each kit model moves that declaration up.
    macro_copies = []
    for path in MACRO_MODELS:
        lines = open(path).read().splitlines()
        memory = [line for line in lines if line.strip().startswith("reg [DATA_WIDTH-1:0]") and "mem [" in line]
        if len(memory) != 1:
            sys.exit(f"xcheck: no single memory declaration in {path}")
        lines.remove(memory[0])
        anchor = next(index for index, line in enumerate(lines) if "parameter T_HOLD" in line)
        lines.insert(anchor + 1, memory[0])
        copy = os.path.join(arguments.out, os.path.basename(path))
        open(copy, "w").write("\n".join(lines) + "\n")
        macro_copies.append(copy)
    binary = os.path.join(arguments.out, "xcheck.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#0", "-s", "reset_xcheck_tb",
                       "-o", binary, "tests/reset_xcheck_tb.v"] + sources + macro_copies + CELL_MODELS
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("xcheck: iverilog failed\n" + result.stderr[-3000:])

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines[:20]:
        print(line)
    if result.returncode != 0 or not lines or lines[-1].startswith("XCHECK FAIL") or not any(l.startswith("XCHECK PASS") for l in lines):
        sys.exit("xcheck: FAIL")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
