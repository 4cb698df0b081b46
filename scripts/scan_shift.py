#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import traceback
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "primitives.v"),
    os.path.join(KIT, "sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v"),
]
MACRO_DIR = os.path.join(KIT, "sky130_sram_macros", "verilog")
CELL_PREFIX = "sky130_fd_sc_hd__"
SUPPLIES = {"VPWR", "VGND", "VPB", "VNB"}
SHIFT_PERIOD = 50.0
EXTRA_BITS = 16


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# NETLIST TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`\w+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};:,.#=])
""", re.X | re.S)
QUIET_DIRECTIVES = {"`timescale", "`default_nettype", "`celldefine", "`endcelldefine"}


class Token:
    def __init__(self, kind, raw, position):
        self.kind = kind
        self.raw = raw
        self.position = position
        # OpenROAD escapes brackets inside escaped names, Yosys does not, so both spellings map to one name.
        self.value = raw[1:].replace("\\", "") if kind == "escaped" else raw


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "directive" and match.group().split()[0] not in QUIET_DIRECTIVES:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unsupported directive {match.group().split()[0]}")
        if kind in ("escaped", "number", "name", "symbol"):
            tokens.append(Token(kind, match.group(), position))
        position = match.end()
    return tokens


def constant_bits(text):
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        if any(digit in "xz?" for digit in digits):
            fail(f"unknown digits in decimal constant {text}")
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * width
            else:
                bits += bin(int(digit, 16))[2:].zfill(width)
    size = int(size) if size else 32
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = (fill * size + bits)[-size:]
    return [f"1'b{bit}" for bit in bits]


# NETLIST STRUCTURE
class Module:
    def __init__(self, token):
        self.name = token.value
        self.raw = token.raw
        self.ports = []
        self.declared = {}
        self.directions = {}
        self.spelling = {}
        self.assigns = []
        self.instances = []

    def declare(self, token, span, direction):
        name = token.value
        if name in self.spelling and self.spelling[name] != token.raw:
            fail(f"module {self.name}: {self.spelling[name]} and {token.raw} name one net")
        self.spelling[name] = token.raw
        if direction:
            self.directions[name] = direction
        if span is not None or name not in self.declared:
            self.declared[name] = span

    def bits(self, expression):
        kind = expression[0]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "repeat":
            return self.bits(expression[2]) * expression[1]
        name, select = expression[1], expression[2]
        span = self.declared.get(name)
        if span is None:
            if select is not None:
                fail(f"module {self.name}: select on scalar net {name}")
            return [name]
        msb, lsb = span
        first, last = (msb, lsb) if select is None else (select if isinstance(select, tuple) else (select, select))
        for index in (first, last):
            if not min(msb, lsb) <= index <= max(msb, lsb):
                fail(f"module {self.name}: {name}[{index}] is outside [{msb}:{lsb}]")
        step = 1 if last >= first else -1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def check_collisions(self):
        for name, span in self.declared.items():
            if span is None:
                continue
            for index in range(min(span), max(span) + 1):
                if f"{name}[{index}]" in self.declared:
                    fail(f"module {self.name}: bus {name} and net {name}[{index}] collide")


class Instance:
    def __init__(self, cell_type, token, connections):
        self.type = cell_type
        self.name = token.value
        self.connections = connections
        self.cell = None
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def error(self, message):
        position = self.tokens[self.index].position if self.index < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, position) + 1
        fail(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return Token("end", "", len(self.text))

    def at(self, value, offset=0):
        token = self.peek(offset)
        return token.kind in ("symbol", "name") and token.raw == value

    def expect(self, value):
        if not self.at(value):
            self.error(f"expected '{value}', found '{self.peek().raw}'")
        self.index += 1

    def identifier(self):
        token = self.peek()
        if token.kind not in ("name", "escaped"):
            self.error(f"expected a name, found '{token.raw}'")
        self.index += 1
        return token

    def integer(self):
        token = self.peek()
        if token.kind != "number" or not token.raw.isdigit():
            self.error(f"expected an integer, found '{token.raw}'")
        self.index += 1
        return int(token.raw)

    def span(self):
        self.expect("[")
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def modules(self):
        modules = []
        while self.peek().kind != "end":
            modules.append(self.module())
        if not modules:
            fail(f"{self.path}: no module")
        return modules

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.at("("):
            self.expect("(")
            while not self.at(")"):
                module.ports.append(self.identifier())
                if not self.at(")"):
                    self.expect(",")
            self.expect(")")
        self.expect(";")

        while not self.at("endmodule"):
            token = self.peek()
            if self.at("input") or self.at("output") or self.at("inout"):
                self.declaration(module, token.raw)
            elif any(self.at(word) for word in ("wire", "tri", "supply0", "supply1")):
                self.declaration(module, None)
            elif self.at("assign"):
                self.assign(module)
            elif token.kind in ("name", "escaped"):
                module.instances.append(self.instance())
            else:
                self.error(f"unexpected '{token.raw}'")
        self.expect("endmodule")
        module.check_collisions()
        return module

    def declaration(self, module, direction):
        self.index += 1
        if direction and (self.at("wire") or self.at("reg")):
            self.index += 1
        span = self.span() if self.at("[") else None
        while True:
            module.declare(self.identifier(), span, direction)
            if self.at(";"):
                break
            self.expect(",")
        self.expect(";")

    def assign(self, module):
        self.expect("assign")
        while True:
            target = self.expression()
            self.expect("=")
            module.assigns.append((target, self.expression()))
            if self.at(";"):
                break
            self.expect(",")
        self.expect(";")

    def expression(self):
        token = self.peek()
        if self.at("{"):
            self.index += 1
            if self.peek().kind == "number" and self.at("{", 1):
                count = self.integer()
                self.expect("{")
                inner = self.concat_items()
                self.expect("}")
                return ("repeat", count, inner)
            return self.concat_items()
        if token.kind == "number":
            self.index += 1
            if "'" not in token.raw:
                self.error(f"unsized constant {token.raw}")
            return ("const", constant_bits(token.raw))
        name = self.identifier().value
        if not self.at("["):
            return ("ref", name, None)
        self.expect("[")
        first = self.integer()
        if self.at(":"):
            self.expect(":")
            select = (first, self.integer())
        else:
            select = first
        self.expect("]")
        return ("ref", name, select)

    def concat_items(self):
        items = [self.expression()]
        while self.at(","):
            self.expect(",")
            items.append(self.expression())
        self.expect("}")
        return ("concat", items)

    def instance(self):
        cell_type = self.identifier().value
        if self.at("#"):
            self.expect("#")
            self.expect("(")
            depth = 1
            while depth:
                if self.peek().kind == "end":
                    self.error("unterminated parameter list")
                depth += self.at("(") - self.at(")")
                self.index += 1
        name = self.identifier()
        if self.at("["):
            self.error(f"instance array {name.raw}")
        self.expect("(")
        connections = {}
        while not self.at(")"):
            if not self.at("."):
                self.error(f"positional connection on {name.raw}")
            self.expect(".")
            pin = self.identifier().value
            self.expect("(")
            connections[pin] = None if self.at(")") else self.expression()
            self.expect(")")
            if not self.at(")"):
                self.expect(",")
        self.expect(")")
        self.expect(";")
        return Instance(cell_type, name, connections)


# CELL MODELS
# Each cell is classified from the kit's functional model without supply pins, which is the first definition
# of the module that has no VPWR port.
MODEL = re.compile(r"^module (\S+) \((.*?)\);(.*?)^endmodule", re.M | re.S)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)
MODEL_PRIMITIVE = re.compile(r"^\s*([\w$]+)\s+(?:`UNIT_DELAY\s+)?([\w$]+)\s*\(([^;]*)\)\s*;", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.kind = "logic"
        self.inversions = 0

    @property
    def pins(self):
        return self.inputs | self.outputs


def classify(cell, ports, body):
    for direction, names in MODEL_PORT.findall(body):
        for name in names.split(","):
            name = name.strip().split()[-1]
            if name in SUPPLIES:
                continue
            (cell.outputs if direction == "output" else cell.inputs).add(name)
    if not set(re.findall(r"\w+", ports)) - SUPPLIES <= cell.pins:
        fail(f"{cell.name}: model ports not understood")
    primitives = [(kind, [arg.strip() for arg in args.split(",")]) for kind, _, args in MODEL_PRIMITIVE.findall(body)]
    sequential = any("udp_dff" in kind or "udp_dlatch" in kind for kind, _ in primitives)

    if sequential:
        if "SCD" in cell.inputs and cell.inputs & {"CLK", "CLK_N"}:
            cell.kind = "flop"
        elif "GCLK" in cell.outputs:
            cell.kind = "gate"
        else:
            cell.kind = "unscanned"
        return
    if re.fullmatch(CELL_PREFIX + r"mux2i?_\d+", cell.name):
        cell.kind = "mux"
        return
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return
    if not primitives or any(kind not in ("buf", "not") or len(args) != 2 for kind, args in primitives):
        return
    signal = next(iter(cell.inputs))
    output = next(iter(cell.outputs))
    inversions = 0
    for _ in primitives:
        following = [(kind, args) for kind, args in primitives if args[1] == signal]
        if len(following) != 1:
            return
        kind, args = following[0]
        inversions += kind == "not"
        signal = args[0]
        if signal == output:
            cell.kind = "buffer"
            cell.inversions = inversions
            return


def load_cells(wanted):
    text = open(CELL_MODELS[1]).read()
    cells = {}
    for match in MODEL.finditer(text):
        name, ports, body = match.groups()
        if name in wanted and name not in cells and "VPWR" not in ports:
            cells[name] = Cell(name)
            classify(cells[name], ports, body)
    return cells


def macro_model(cell_type):
    return os.path.join(MACRO_DIR, cell_type + ".v")


# CONNECTIVITY
class Netlist:
    def __init__(self, path):
        modules = Parser(open(path).read(), path).modules()
        names = {module.name for module in modules}
        used = {instance.type for module in modules for instance in module.instances}
        tops = [module for module in modules if module.name not in used]
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top modules")
        self.top = tops[0]
        if len(modules) > 1 or used & names:
            fail(f"{path}: the netlist is hierarchical, the check needs it flat")

        top = self.top
        for port in top.ports:
            if port.value not in top.directions:
                fail(f"port {port.raw} has no direction")
        self.parent = {}
        for target, source in top.assigns:
            left, right = top.bits(target), top.bits(source)
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)} bits")
            for a, b in zip(left, right):
                self.union(a, b)

        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_bits = {}
        for port in top.ports:
            bits = top.bits(("ref", port.value, None))
            self.port_bits[port.value] = bits
            for bit in bits:
                if top.directions[port.value] == "input":
                    self.drivers[self.find(bit)].append((None, bit))
                elif top.directions[port.value] == "output":
                    self.loads[self.find(bit)].append((None, bit))

        self.cells = load_cells({instance.type for instance in top.instances})
        self.macros = set()
        for instance in top.instances:
            bits = {pin: top.bits(expression) if expression else [] for pin, expression in instance.connections.items()}
            if instance.type not in self.cells:
                if not os.path.exists(macro_model(instance.type)):
                    fail(f"no model for cell type {instance.type} ({instance.name})")
                self.macros.add(instance.type)
                continue
            cell = instance.cell = self.cells[instance.type]
            for pin, pin_bits in bits.items():
                if pin in SUPPLIES:
                    continue
                if pin not in cell.pins:
                    fail(f"{instance.name}: {instance.type} has no pin {pin}")
                if len(pin_bits) > 1:
                    fail(f"{instance.name}: {len(pin_bits)} bits on pin {pin}")
                if not pin_bits:
                    continue
                net = self.find(pin_bits[0])
                instance.pins[pin] = net
                if pin in cell.outputs:
                    self.drivers[net].append((instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        self.instances = top.instances

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # A constant stays the name of its net.
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def port(self, name):
        for bits in self.port_bits.values():
            if name in bits:
                return self.find(name)
        fail(f"no port {name}")

    # Endpoints reached from the given nets through buffers and inverters, with their inversion counts.
    def reach(self, starts, accept):
        found = []
        seen = set()
        stack = list(starts)
        while stack:
            net, inversions = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, ()):
                if accept(instance, pin):
                    found.append((instance, pin, inversions))
                elif instance is not None and instance.cell.kind == "buffer":
                    output = instance.pins.get(next(iter(instance.cell.outputs)))
                    stack.append((output, inversions + instance.cell.inversions))
        return found

    # Port that drives a net through buffers and inverters, and with a test-mode port given, also through clock
    # gates and the clock muxes that it selects.
    def source(self, net, test_mode_port=None, limit=200):
        inversions = 0
        for _ in range(limit):
            if net is None:
                return None, inversions, "an unconnected pin"
            if net.startswith("1'b"):
                return None, inversions, f"the constant {net}"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"{len(drivers)} drivers on {net}"
            instance, pin = drivers[0]
            if instance is None:
                return pin, inversions, None
            kind = instance.cell.kind
            if kind == "buffer":
                inversions += instance.cell.inversions
                net = instance.pins.get(next(iter(instance.cell.inputs)))
            elif kind == "gate":
                net = instance.pins.get("CLK")
            elif kind == "mux" and test_mode_port:
                select, select_inversions, _ = self.source(instance.pins.get("S"))
                if select != test_mode_port:
                    return None, inversions, f"{instance.name}, whose select is not {test_mode_port}"
                net = instance.pins.get("A0" if select_inversions % 2 else "A1")
                inversions += instance.type.startswith(CELL_PREFIX + "mux2i")
            else:
                return None, inversions, f"{instance.name} ({instance.type})"
        return None, inversions, "a loop"


# CHAIN TRACE
def q_nets(flop):
    return [(flop.pins.get("Q"), 0), (flop.pins.get("Q_N"), 1)]


# A synchronizer's first stage is known by name and by structure. The last component of the flop's name, less
# any bit index and Yosys cell suffix, is exactly stage1 (the first register of both synchronizer and
# reset_sync, and of no other module), and its output reaches the D pin of another flop through buffers only.
def synchronizer_first_stage(netlist, flop):
    leaf = re.split(r"[./]", flop.name.split("$")[0])[-1]
    if not re.fullmatch(r"stage1(\[\d+\])?", leaf):
        return False
    return bool(netlist.reach([(net, 0) for net, _ in q_nets(flop)],
                              lambda instance, pin: instance is not None and instance.cell.kind == "flop"
                              and pin == "D"))


def trace(netlist, chain_count, clock_port, problems):
    for direction in ("in", "out"):
        bits = [bit for bits in netlist.port_bits.values() for bit in bits
                if re.fullmatch(rf"scan_{direction}\[\d+\]", bit)]
        if len(bits) != chain_count:
            fail(f"{len(bits)} scan_{direction} ports for {chain_count} chains")
    flops = [i for i in netlist.instances if i.cell is not None and i.cell.kind == "flop"]
    owner = {}
    chains = []
    for index in range(chain_count):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        chain = []
        starts = [(netlist.port(scan_in), 0)]
        netlist.port(scan_out)
        while True:
            ends = netlist.reach(starts, lambda instance, pin: (instance is None and pin.startswith("scan_out["))
                                 or (instance is not None and instance.cell.kind == "flop" and pin == "SCD"))
            after = chain[-1][0].name if chain else scan_in
            if not ends:
                problems.append(f"chain {index} is cut after {after}")
                break
            if len(ends) > 1:
                names = ", ".join(pin if instance is None else instance.name for instance, pin, _ in ends[:4])
                problems.append(f"chain {index} forks after {after} into {names}")
                break
            instance, pin, inversions = ends[0]
            if instance is None:
                if pin != scan_out:
                    problems.append(f"chain {index} ends at {pin}")
                    break
                chains.append({"flops": chain, "inversions": inversions})
                break
            if instance.name in owner:
                problems.append(f"{instance.name} is in chain {owner[instance.name]} and chain {index}")
                break
            owner[instance.name] = index
            chain.append((instance, inversions))
            starts = [(net, inversions + extra) for net, extra in q_nets(instance)]

    if len(chains) != chain_count:
        return None

    # FULL SCAN
    loose = [flop.name for flop in flops if flop.name not in owner]
    if loose:
        problems.append(f"{len(loose)} scan flops in no chain: {', '.join(loose[:6])}")
    unscanned = [i.name for i in netlist.instances if i.cell is not None and i.cell.kind == "unscanned"]
    if unscanned:
        problems.append(f"{len(unscanned)} sequential cells without scan: {', '.join(unscanned[:6])}")

    lengths = [len(chain["flops"]) for chain in chains]
    if min(lengths) == 0 or max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # SCAN ENABLE
    wrong = []
    for instance in netlist.instances:
        if instance.cell is None or instance.cell.kind not in ("flop", "gate"):
            continue
        port, inversions, stop = netlist.source(instance.pins.get("SCE"))
        if port != "scan_en" or inversions % 2:
            wrong.append(f"{instance.name} ({stop or 'inverted ' + port})")
    if wrong:
        problems.append(f"SCE of {len(wrong)} cells is not scan_en: {', '.join(wrong[:4])}")

    # CLOCK EDGES
    # Falling-edge flops must lead their chain, so that no bit passes two flops in one cycle. Several may lead
    # together.
    wrong = []
    late = []
    for chain in chains:
        chain["falling"] = []
        for flop, _ in chain["flops"]:
            clock_pin = "CLK_N" if "CLK_N" in flop.cell.inputs else "CLK"
            port, inversions, stop = netlist.source(flop.pins.get(clock_pin), "test_mode")
            if port != clock_port:
                wrong.append(f"{flop.name} ({stop or port})")
            falling = (clock_pin == "CLK_N") != bool(inversions % 2)
            if falling and not all(chain["falling"]):
                late.append(flop.name)
            chain["falling"].append(falling)
    if wrong:
        problems.append(f"{len(wrong)} flops are not on {clock_port} in test mode: {', '.join(wrong[:4])}")
    if late:
        problems.append(f"{len(late)} falling-edge flops follow a rising-edge flop: {', '.join(late[:4])}")

    # CHAIN ENDS
    for number, chain in enumerate(chains):
        last = chain["flops"][-1][0] if chain["flops"] else None
        if last is not None and synchronizer_first_stage(netlist, last):
            problems.append(f"chain {number} ends on the synchronizer first stage {last.name}")
    return chains


# SHIFT SIMULATION
def write_bench(netlist, chains, parities, clock, out):
    top = netlist.top
    chain_count = len(chains)
    lengths = [len(chain["flops"]) for chain in chains]
    pattern_bits = max(lengths) + EXTRA_BITS
    cycles = 2 * pattern_bits + max(lengths)

    # The random part fixes the length and parity of every chain, the alternating part flushes it.
    generator = random.Random(20)
    streams = []
    for _ in range(chain_count):
        stream = [generator.randint(0, 1) for _ in range(pattern_bits)]
        stream += [position % 2 for position in range(cycles - pattern_bits)]
        streams.append(stream)
    drive_lines = []
    expect_lines = []
    checks = 0
    for cycle in range(cycles):
        drive_lines.append("".join(str(streams[i][cycle]) for i in reversed(range(chain_count))))
        expected = ""
        for i in reversed(range(chain_count)):
            if cycle >= lengths[i]:
                expected += str(streams[i][cycle - lengths[i]] ^ parities[i])
                checks += 1
            else:
                expected += "x"
        expect_lines.append(expected)
    drive_file = os.path.abspath(os.path.join(out, "scan_in.mem"))
    expect_file = os.path.abspath(os.path.join(out, "scan_out.mem"))
    open(drive_file, "w").write("\n".join(drive_lines) + "\n")
    open(expect_file, "w").write("\n".join(expect_lines) + "\n")

    def bit_source(bit, direction):
        if bit == clock:
            return "clk"
        if re.fullmatch(r"scan_(in|out)\[\d+\]", bit):
            return bit
        if direction == "input":
            return "1'b1" if bit in ("scan_en", "test_mode", "rst_n", "reg_rst_n") else "1'b0"
        return None

    connections = []
    for port in top.ports:
        direction = top.directions[port.value]
        sources = [bit_source(bit, direction) for bit in netlist.port_bits[port.value]]
        if direction == "output" and all(source is None for source in sources):
            expression = ""
        elif len(sources) == 1:
            expression = sources[0]
        else:
            expression = "{" + ", ".join(source or "" for source in sources) + "}"
        if direction == "output" and None in sources and expression:
            fail(f"output bus {port.raw} mixes scan and other bits")
        connections.append(f"    .{port.raw}{' ' if port.kind == 'escaped' else ''}({expression})")

    half = SHIFT_PERIOD / 2
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = {chain_count};
  localparam CYCLES = {cycles};
  localparam CHECKS = {checks};

  reg                clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {{CHAINS{{1'b0}}}};
  wire [CHAINS-1:0]  scan_out;
  reg  [CHAINS-1:0]  drive [0:CYCLES-1];
  reg  [CHAINS-1:0]  expected [0:CYCLES-1];
  integer            cycle;
  integer            chain;
  integer            checked;
  integer            errors;

  always #{half} clk = ~clk;

  {top.raw}{' ' if top.raw.startswith(chr(92)) else ''} dut (
{(',' + chr(10)).join(connections)}
  );

  // Data is driven and sampled a quarter period before the rising edge, after any falling-edge flop has taken
  // its bit, so a chain that starts with falling-edge flops keeps its length in cycles.
  initial begin
    $readmemb("{drive_file}", drive);
    $readmemb("{expect_file}", expected);
    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
      if (^drive[cycle] === 1'bx) begin
        $display("SHIFT FAIL pattern line %0d unreadable", cycle);
        errors = errors + 1;
      end
    #{half / 2};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        if (expected[cycle][chain] !== 1'bx) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            errors = errors + 1;
            if (errors <= 20)
              $display("SHIFT FAIL chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected[cycle][chain]);
          end
        end
      scan_in = drive[cycle];
      #{SHIFT_PERIOD};
    end
    if (checked != CHECKS)
      $display("SHIFT FAIL %0d of %0d bits checked", checked, CHECKS);
    else if (errors == 0)
      $display("SHIFT PASS %0d bits in %0d cycles", checked, CYCLES);
    else
      $display("SHIFT FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
"""
    path = os.path.join(out, "scan_shift_tb.v")
    open(path, "w").write(bench)
    return path, checks


def write_stubs(macros, out):
    paths = []
    for cell_type in sorted(macros):
        lines = open(macro_model(cell_type)).read().splitlines()
        last_port = max((i for i, line in enumerate(lines) if line.strip().startswith("output")), default=None)
        if last_port is None:
            fail(f"no output in the model of {cell_type}")
        path = os.path.join(out, cell_type + "_stub.v")
        open(path, "w").write("\n".join(lines[:last_port + 1] + ["endmodule"]) + "\n")
        paths.append(path)
    return paths


def simulate(netlist_path, bench, stubs, out, checks, timeout):
    binary = os.path.abspath(os.path.join(out, "scan_shift.vvp"))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", binary,
               bench, netlist_path] + stubs + CELL_MODELS
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {timeout} s")
    open(os.path.join(out, "compile.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail("iverilog failed\n" + result.stderr[-3000:])

    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=timeout, cwd=out)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s")
    open(os.path.join(out, "simulation.log"), "w").write(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("SHIFT")]
    for line in lines[:24]:
        print(line)
    passed = [line for line in lines if line.startswith("SHIFT PASS")]
    if result.returncode != 0 or len(passed) != 1 or any(line.startswith("SHIFT FAIL") for line in lines):
        fail("shift simulation")
    if int(passed[0].split()[2]) != checks:
        fail(f"the bench checked {passed[0].split()[2]} bits, {checks} expected")


def main():
    parser = argparse.ArgumentParser(description="trace and shift the scan chains of a gate-level netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/scan")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--clock", default="clk", help="shift clock port")
    parser.add_argument("--parity", help="expected inversion parity of each chain, e.g. 0,0,1 (default: traced)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist] + CELL_MODELS:
            if not os.path.exists(path):
                fail(f"missing {path}")
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                fail(f"{tool} not found")
            result = subprocess.run([tool, "-V"], capture_output=True, text=True, timeout=60)
            version = (result.stdout + result.stderr).splitlines()[:1]
            if not version or "version 13." not in version[0]:
                fail(f"{shutil.which(tool)} is not Icarus Verilog 13")
        os.makedirs(arguments.out, exist_ok=True)

        netlist = Netlist(arguments.netlist)
        for name in ("scan_en", "test_mode", arguments.clock):
            netlist.port(name)
        problems = []
        chains = trace(netlist, arguments.chains, arguments.clock, problems)

        if chains:
            rows = [f"{'chain':>5} {'length':>6} {'inversions':>10}  first / last"]
            order = []
            for index, chain in enumerate(chains):
                flops = chain["flops"]
                rows.append(f"{index:>5} {len(flops):>6} {chain['inversions']:>10}  "
                            f"{flops[0][0].name if flops else '-'} / {flops[-1][0].name if flops else '-'}")
                order += [f"{index} {position} {flop.name} {inversions}"
                          for position, (flop, inversions) in enumerate(flops)]
            print("\n".join(rows))
            open(os.path.join(arguments.out, "chains.txt"), "w").write(
                "chain position flop inversions_at_scd\n" + "\n".join(order) + "\n")
            traced = [chain["inversions"] % 2 for chain in chains]
            parities = traced
            if arguments.parity:
                try:
                    parities = [int(value) for value in arguments.parity.split(",")]
                except ValueError:
                    fail(f"--parity {arguments.parity} is not a list of 0 and 1")
                if len(parities) != len(chains) or set(parities) - {0, 1}:
                    fail(f"--parity needs {len(chains)} values of 0 or 1")
                for index, (expected, found) in enumerate(zip(parities, traced)):
                    if expected != found:
                        problems.append(f"chain {index} has inversion parity {found}, {expected} expected")

        for problem in problems:
            print(f"scan_shift: {problem}")
        if not chains:
            fail("no complete set of chains to shift")

        # A chain that traces end to end is shifted even if another check failed, so that the simulation
        # shows the effect.
        bench, checks = write_bench(netlist, chains, parities, arguments.clock, arguments.out)
        stubs = write_stubs(netlist.macros, arguments.out)
        simulate(arguments.netlist, bench, stubs, arguments.out, checks, arguments.timeout)
        if problems:
            fail(f"{len(problems)} scan problems")
        lengths = [len(chain["flops"]) for chain in chains]
        print(f"scan_chains {len(chains)}, longest {max(lengths)}, shortest {min(lengths)}, shifted OK")
    except Failure as failure:
        print(f"scan_shift: FAIL {failure}")
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"scan_shift: FAIL crashed: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
