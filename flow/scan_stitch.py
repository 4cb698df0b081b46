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
    up = sorted(strip[:half], key=serpentine)
    down = sorted(strip[half:], key=serpentine)[::-1]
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
    lines.append(f"{index:>5} {len(chain):>6} {edges:>8} {length / 1000:>9.1f}  {chain[0].getName()}  "
                 f"{chain[-1].getName()}")

odb.write_db(tech.getDB(), target)
with open(report, "w") as handle:
    handle.write(f"{'chain':>5} {'flops':>6} {'falling':>8} {'wire_mm':>9}  first  last\n")
    handle.write("\n".join(lines) + "\n")
print(f"scan_stitch: {len(flops)} flops in {chain_count} chains of "
      f"{min(map(len, chains))} to {max(map(len, chains))}, {len(falling)} falling-edge flops first")
