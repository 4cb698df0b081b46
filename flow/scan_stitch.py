import os
import sys

import odb
from openroad import Design, Tech

source, target, report = sys.argv[1:4]
chain_count = int(os.environ["SCAN_CHAINS"])

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()

flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
if len(flops) < chain_count:
    sys.exit(f"scan_stitch: {len(flops)} scan flops for {chain_count} chains")
for flop in flops:
    if flop.findITerm("SCD").getNet() is not None:
        sys.exit(f"scan_stitch: {flop.getName()} is stitched already")
    if not flop.isPlaced():
        sys.exit(f"scan_stitch: {flop.getName()} is not placed")


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def output_net(flop):
    iterm = flop.findITerm("Q")
    if iterm.getNet() is None:
        net = odb.dbNet_create(block, flop.getName() + "_scan_q")
        iterm.connect(net)
    return iterm.getNet()


# A flop whose output feeds only the D of another flop may be a synchronizer's first stage, and such a stage
# must never drive a scan output.
def feeds_one_flop(flop):
    sinks = []
    for pin in ("Q", "Q_N"):
        iterm = flop.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            sinks += [s for s in iterm.getNet().getITerms() if s.getInst() != flop and s.isInputSignal()]
            if iterm.getNet().getBTerms():
                return False
    return len(sinks) == 1 and sinks[0].getMTerm().getName() == "D" and \
        sinks[0].getInst().findITerm("SCD") is not None


# CHAINS BY PLACEMENT
# The flops are cut into equal vertical strips, one a chain. Each chain runs up the west half of its strip and
# down the east half, so that it starts and ends at the south edge where its ports are.
# Within a half strip the chain sweeps across bands of BAND um, one way then the other.
BAND = 20 * units


def serpentine(flop):
    x, y = centre(flop)
    band = int(y // BAND)
    return band, x if band % 2 == 0 else -x


# A chain keeps the flops of one clock domain together: within a half strip the flops are grouped by the net at
# their clock pin (the ungated clock or one clock gate's output), the groups follow one another in the serpentine
# order of their centres, and each group is swept in that order. A group spans at most DOMAIN_BAND um of the strip's
# height, so that the ungated domain, which spans the whole strip, is taken band by band. On run R43's global route the ungated register
# tree arrived 0.65 ns later than on the placement estimate at the slow corner and the gated trees 0.27 to 0.33 ns
# later, and hold missed at 1,531 endpoints, most of them scan inputs whose chain had just crossed from one tree to
# the other; a chain that stays in its domain crosses only between groups.
DOMAIN_BAND = 200 * units


def domain(flop):
    iterm = flop.findITerm("CLK")
    net = iterm.getNet() if iterm is not None else None
    return net.getName() if net is not None else ""


def sweep(half):
    groups = {}
    for flop in half:
        groups.setdefault((domain(flop), int(centre(flop)[1] // DOMAIN_BAND)), []).append(flop)
    def group_key(members):
        xs = [centre(f)[0] for f in members]
        ys = [centre(f)[1] for f in members]
        band = int((sum(ys) / len(ys)) // BAND)
        x = sum(xs) / len(xs)
        return band, x if band % 2 == 0 else -x
    ordered = []
    for members in sorted(groups.values(), key=group_key):
        ordered += sorted(members, key=serpentine)
    return ordered


falling = [flop for flop in flops if flop.findITerm("CLK_N") is not None]
rising = [flop for flop in flops if flop.findITerm("CLK_N") is None]
rising.sort(key=lambda flop: centre(flop))
chains = []
start = 0
for index in range(chain_count):
    end = start + (len(rising) - start) // (chain_count - index)
    strip = rising[start:end]
    start = end
    half = len(strip) // 2
    up = sweep(strip[:half])
    down = sweep(strip[half:])[::-1]
    chains.append(up + down)

# Falling-edge flops go first in the chain whose strip is nearest, then lengths are evened out again.
for flop in sorted(falling, key=lambda flop: centre(flop)):
    nearest = min(range(chain_count), key=lambda i: abs(centre(chains[i][len(chains[i]) // 2])[0] - centre(flop)[0])
                  if chains[i] else 0)
    chains[nearest].insert(sum(1 for f in chains[nearest] if f in falling), flop)
while max(map(len, chains)) - min(map(len, chains)) > 1:
    longest = max(range(chain_count), key=lambda i: len(chains[i]))
    shortest = min(range(chain_count), key=lambda i: len(chains[i]))
    moved = next(f for f in reversed(chains[longest]) if f not in falling)
    chains[longest].remove(moved)
    position = sum(1 for f in chains[shortest] if f in falling)
    chains[shortest].insert(position, moved)

for chain in chains:
    if feeds_one_flop(chain[-1]):
        swap = next((i for i in range(len(chain) - 2, -1, -1)
                     if not feeds_one_flop(chain[i]) and chain[i] not in falling), None)
        if swap is None:
            sys.exit("scan_stitch: every flop of a chain may be a synchronizer stage")
        chain[-1], chain[swap] = chain[swap], chain[-1]


# STITCHING
def port_net(name):
    bterm = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if bterm is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm


def remove_dangling(net):
    """Remove the tie cells and buffers that only drove the port's old net."""
    if net is None or net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        return
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    odb.dbNet_destroy(net)
    for inst in drivers:
        name = inst.getMaster().getName()
        if not name.startswith(("sky130_fd_sc_hd__conb_", "sky130_fd_sc_hd__buf_")):
            continue
        if any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        odb.dbInst_destroy(inst)
        for input_net in inputs:
            remove_dangling(input_net)


lines = []
for index, chain in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(odb.dbNet_create(block, f"scan_in[{index}]"))
    chain[0].findITerm("SCD").connect(scan_in.getNet())
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SCD").connect(output_net(previous))

    # The RTL ties scan_out low; its tie cell and buffer go, and the port moves to the last flop's output.
    scan_out = port_net(f"scan_out[{index}]")
    old = scan_out.getNet()
    scan_out.disconnect()
    remove_dangling(old)
    scan_out.connect(output_net(chain[-1]))

    length = 0.0
    for previous, flop in zip(chain, chain[1:]):
        (x0, y0), (x1, y1) = centre(previous), centre(flop)
        length += (abs(x1 - x0) + abs(y1 - y0)) / units
    edges = sum(1 for flop in chain if flop in falling)
    crossings = sum(1 for previous, flop in zip(chain, chain[1:]) if domain(previous) != domain(flop))
    lines.append(f"{index:>5} {len(chain):>6} {edges:>8} {length / 1000:>9.1f} {crossings:>9}  {chain[0].getName()}  "
                 f"{chain[-1].getName()}")

odb.write_db(tech.getDB(), target)
with open(report, "w") as handle:
    handle.write(f"{'chain':>5} {'flops':>6} {'falling':>8} {'wire_mm':>9} {'crossings':>9}  first  last\n")
    handle.write("\n".join(lines) + "\n")
print(f"scan_stitch: {len(flops)} flops in {chain_count} chains of "
      f"{min(map(len, chains))} to {max(map(len, chains))}, {len(falling)} falling-edge flops first")
