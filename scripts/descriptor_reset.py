#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SOURCES = ["csr.sv", "synchronizer.sv"]
REGISTERS = {
    "BACK_BASE": ["desc_back_base"],
    "FWD_BASE": ["desc_fwd_base"],
    "CUR_BASE": ["desc_cur_base"],
    "STRIDE": ["desc_stride"],
    "FORMAT": ["desc_width", "desc_height", "desc_parity"],
}
SYNCHRONOUS_PORTS = {"csr_req", "csr_we", "csr_addr", "csr_wdata"}
FLOPS = {"$_DFF_P_": None, "$_DFF_PN0_": 0, "$_DFF_PN1_": 1}
OPERATIONS = {
    "$_BUF_": lambda a, b, full: a,
    "$_NOT_": lambda a, b, full: full ^ a,
    "$_AND_": lambda a, b, full: a & b,
    "$_OR_": lambda a, b, full: a | b,
    "$_XOR_": lambda a, b, full: a ^ b,
    "$_XNOR_": lambda a, b, full: full ^ a ^ b,
    "$_NAND_": lambda a, b, full: full ^ (a & b),
    "$_NOR_": lambda a, b, full: full ^ (a | b),
    "$_ANDNOT_": lambda a, b, full: a & (full ^ b),
    "$_ORNOT_": lambda a, b, full: a | (full ^ b),
}
GATES = set(OPERATIONS) | {"$_MUX_"}
MAX_INPUTS = 20
CASES = ["A", "B"]


def listing(names, limit=6):
    names = sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if len(names) > limit:
        return ", ".join(names[:limit]) + f" and {len(names) - limit} more"
    return ", ".join(names)


def fail(message):
    print(f"descriptor-reset: {message}")
    print("DESCRIPTOR RESET FAIL")
    sys.exit(1)


def synthesize(rtl, out):
    sources = [os.path.join(rtl, name) for name in SOURCES]
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing {path}")
    # No enable or synchronous-reset flops are inferred, so that every flop's
    # next state is the function of its D input alone.
    script = (f"read_slang {' '.join(sources)} --top csr; proc; flatten; opt -nodffe -nosdff; techmap; "
              f"opt -fast -nodffe -nosdff; opt_clean -purge; write_json {out}/csr.json; "
              f"write_verilog -noexpr -noattr {out}/csr_netlist.v")
    log = os.path.join(out, "yosys.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")
    try:
        return json.load(open(os.path.join(out, "csr.json")))["modules"]["csr"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no netlist of csr ({error})")


class Netlist:
    def __init__(self, module):
        self.driver = {}
        self.flops = {}
        self.names = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in FLOPS:
                self.flops[cell["connections"]["Q"][0]] = (FLOPS[kind], cell["connections"]["D"][0])
                self.driver[cell["connections"]["Q"][0]] = ("flop",)
            elif kind in GATES:
                self.driver[cell["connections"]["Y"][0]] = ("gate", kind, cell["connections"])
            else:
                fail(f"cell {name} of type {kind} is not a known gate or flop")
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                if bit not in self.names or len(label) < len(self.names[bit]):
                    self.names[bit] = label
        self.ports = module["ports"]

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def cone(self, root):
        leaves = []
        gates = []
        seen = set()

        def visit(bit):
            if bit in seen or isinstance(bit, str):
                return
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                fail(f"{self.name(bit)} has no driver")
            if source[0] == "gate":
                for pin, bits in source[2].items():
                    if pin != "Y":
                        visit(bits[0])
                gates.append((bit, source[1], source[2]))
            else:
                leaves.append(bit)

        visit(root)
        return leaves, gates

    def truth_table(self, root, leaves, gates):
        count = len(leaves)
        if count > MAX_INPUTS:
            fail(f"the cone of {self.name(root)} has {count} inputs, more than {MAX_INPUTS}")
        size = 1 << count
        full = (1 << size) - 1
        value = {}
        for index, bit in enumerate(leaves):
            period = 1 << index
            mask = ((1 << period) - 1) << period
            width = period * 2
            while width < size:
                mask |= mask << width
                width *= 2
            value[bit] = mask

        def get(bits):
            bit = bits[0]
            if bit == "0":
                return 0
            if bit == "1":
                return full
            if isinstance(bit, str):
                fail(f"undefined constant in the cone of {self.name(root)}")
            return value[bit]

        for bit, kind, pins in gates:
            a = get(pins["A"])
            b = get(pins["B"]) if "B" in pins else 0
            if kind == "$_MUX_":
                select = get(pins["S"])
                value[bit] = (a & (full ^ select)) | (b & select)
            else:
                value[bit] = OPERATIONS[kind](a, b, full)
        table = get([root])
        masks = [value[bit] for bit in leaves]
        return table, masks, full


def structure(netlist):
    problems = []
    notes = []

    def reset_value(bit):
        return netlist.flops[bit][0]

    def is_asynchronous(bit):
        return bit in netlist.flops and reset_value(bit) is not None

    def bad_port(bit):
        source = netlist.driver[bit]
        return source[0] == "port" and source[1] not in SYNCHRONOUS_PORTS

    def names(bits):
        return listing(netlist.name(bit) for bit in bits)

    cones = {bit: netlist.cone(data)[0] for bit, (_, data) in netlist.flops.items()}

    # Flops without reset whose cones never reach a reset, however deep
    clean = {bit for bit in netlist.flops if not is_asynchronous(bit)}
    changed = True
    while changed:
        changed = False
        for bit in sorted(clean):
            if any(is_asynchronous(leaf) or bad_port(leaf) or (leaf in netlist.flops and leaf not in clean)
                   for leaf in cones[bit]):
                clean.discard(bit)
                changed = True

    for register, ports in REGISTERS.items():
        bits = []
        for port in ports:
            if port not in netlist.ports:
                fail(f"csr has no port {port}")
            bits += netlist.ports[port]["bits"]
        if any(bit not in netlist.flops for bit in bits):
            problems.append(f"{register}: not every bit of {', '.join(ports)} is a flop output")
            continue

        # Descriptor flops: no reset, and nothing in their cones that a reset moves
        asynchronous = set()
        ports_reached = set()
        candidates_of_bit = {}
        for bit in bits:
            if is_asynchronous(bit):
                problems.append(f"{register}: {netlist.name(bit)} has an asynchronous reset")
            candidates = set()
            for leaf in cones[bit]:
                if is_asynchronous(leaf):
                    asynchronous.add(leaf)
                elif bad_port(leaf):
                    ports_reached.add(netlist.driver[leaf][1])
                elif leaf in netlist.flops and leaf not in clean and leaf != bit:
                    candidates.add(leaf)
            candidates_of_bit[bit] = frozenset(candidates)
        if asynchronous:
            problems.append(f"{register}: the load of {', '.join(ports)} decodes asynchronously reset flops "
                            f"{names(asynchronous)}")
        if ports_reached:
            problems.append(f"{register}: the load of {', '.join(ports)} decodes asynchronous ports "
                            f"{', '.join(sorted(ports_reached))}")
        if len(set(candidates_of_bit.values())) > 1:
            problems.append(f"{register}: its bits load on different select flops")
        candidates = set().union(*candidates_of_bit.values())

        # Flops that a reset can disturb must be selects, holding the register when low
        moving = set()
        for bit in bits:
            leaves, gates = netlist.cone(netlist.flops[bit][1])
            if bit not in leaves:
                problems.append(f"{register}: {netlist.name(bit)} never holds its value")
                continue
            table, masks, full = netlist.truth_table(netlist.flops[bit][1], leaves, gates)
            for candidate in candidates_of_bit[bit]:
                if (table ^ masks[leaves.index(bit)]) & (full ^ masks[leaves.index(candidate)]):
                    moving.add(candidate)
        if moving:
            problems.append(f"{register}: {names(moving)} decode reset flops but do not hold the register when low")
        selects = candidates - moving

        # Selects: a reset that clears part of their inputs can only withdraw a write
        cleared = set()
        raised = False
        for select in sorted(selects):
            leaves, gates = netlist.cone(netlist.flops[select][1])
            for leaf in leaves:
                if leaf in netlist.flops and not is_asynchronous(leaf) and leaf not in clean:
                    problems.append(f"{register}: select {netlist.name(select)} decodes {netlist.name(leaf)}, "
                                    "a flop without reset that a reset can disturb")
                elif bad_port(leaf):
                    problems.append(f"{register}: select {netlist.name(select)} decodes asynchronous port "
                                    f"{netlist.driver[leaf][1]}")
            table, masks, full = netlist.truth_table(netlist.flops[select][1], leaves, gates)
            for index, (leaf, mask) in enumerate(zip(leaves, masks)):
                if not is_asynchronous(leaf):
                    continue
                cleared.add(leaf)
                ones = table & mask
                zeros = (table & (full ^ mask)) << (1 << index)
                at_reset, away = (zeros, ones) if reset_value(leaf) == 0 else (ones, zeros)
                if at_reset & (full ^ away):
                    problems.append(f"{register}: clearing {netlist.name(leaf)} can raise select "
                                    f"{netlist.name(select)}")
                    raised = True

        if selects and not raised:
            notes.append(f"{register}: {len(bits)} flops without reset load through {names(selects)}, which "
                         f"reset flops {names(cleared) or '(none)'} can only lower")
        elif not selects:
            notes.append(f"{register}: {len(bits)} flops without reset and no select flop")
    return problems, notes


def simulate(out, netlist_file, testbench, cells):
    for path in (testbench, cells, netlist_file):
        if not os.path.exists(path):
            fail(f"missing {path}")
    binary = os.path.join(out, "sim.vvp")
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "descriptor_reset_tb", cells,
                             netlist_file, testbench], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail("iverilog failed")
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    open(os.path.join(out, "sim.log"), "w").write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="descriptor registers at a register-port reset")
    parser.add_argument("--rtl", default="rtl", help="folder holding csr.sv and synchronizer.sv")
    parser.add_argument("--out", default="build/descriptor_reset/current")
    parser.add_argument("--testbench", default="tests/descriptor_reset_tb.sv")
    parser.add_argument("--cells", default="tests/descriptor_reset_cells.v")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"missing tool {tool}")

    # STRUCTURE
    netlist = Netlist(synthesize(arguments.rtl, arguments.out))
    problems, notes = structure(netlist)
    for line in notes:
        print(f"structure: {line}")

    # TIMED SIMULATION
    status, log = simulate(arguments.out, os.path.join(arguments.out, "csr_netlist.v"), arguments.testbench,
                           arguments.cells)
    for line in log.splitlines():
        if line.startswith(("case ", "trial ", "bench")):
            print(f"simulation: {line}")
    counts = {}
    for case, fields in re.findall(r"^case (\w+): (.*)$", log, re.M):
        counts[case] = {name: int(number) for number, name in re.findall(r"(\d+) ([a-z ]+?)(?:,|$)", fields)}
    errors = re.findall(r"^bench: (\d+) errors$", log, re.M)
    verdict = re.findall(r"^SIMULATION (PASS|FAIL)$", log, re.M)
    if status != 0 or len(verdict) != 1 or len(errors) != 1 or sorted(counts) != CASES:
        problems.append("the simulation ended without its bench line, both case summaries and a verdict")
    elif int(errors[0]):
        problems.append(f"the bench reported {errors[0]} errors, so the trials prove nothing")
    else:
        for case in CASES:
            figures = counts[case]
            if not figures.get("trials") or "failures" not in figures:
                problems.append(f"case {case}: no trials counted")
            elif figures["failures"]:
                problems.append(f"case {case}: {figures['failures']} of {figures['trials']} trials left a "
                                "descriptor register wrong")
            if not figures.get("metastable captures"):
                problems.append(f"case {case}: no trial put a changing flop input inside a capture window")
        if not counts["B"].get("kept") or not counts["B"].get("loaded whole"):
            problems.append("case B: the cut write was never both kept out and loaded, so the sweep missed the edge")
        if verdict[0] != "PASS" and not problems:
            problems.append("the simulation failed without a failed trial")

    for line in problems:
        print(f"FAIL: {line}")
    if problems:
        print(f"DESCRIPTOR RESET FAIL ({len(problems)} problems)")
        sys.exit(1)
    print("DESCRIPTOR RESET PASS")


if __name__ == "__main__":
    main()
