#!/usr/bin/env python3
import argparse
import json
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


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of deint")
    parser.add_argument("--netlist", help="a gate-level netlist in place of the RTL")
    parser.add_argument("--out", default="build/xcheck")
    arguments = parser.parse_args()

    if arguments.netlist:
        sources = [arguments.netlist]
    else:
        sources = json.load(open("design.json"))["files"]
    for path in sources + MACRO_MODELS + CELL_MODELS:
        if not os.path.exists(path):
            sys.exit(f"xcheck: missing {path}")

    os.makedirs(arguments.out, exist_ok=True)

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
