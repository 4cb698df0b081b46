import os
import sys

import odb
from openroad import Design, Tech

PREFIX = "sky130_fd_sc_hd__"
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}

netlist, top, output = sys.argv[1:4]

# LIBRARIES AND NETLIST
tech = Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["CELL_LEF"])
for lef in os.environ["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(netlist)
design.link(top)
db = tech.getDB()
block = design.getBlock()

scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_replace: the netlist has no scan_en port")
enable_net = scan_enable.getNet()


# SCAN TWINS
# Every flop has a twin named with a leading s (dfxtp to sdfxtp, dfrtn to sdfrtn, edfxtp to sedfxtp) whose
# extra pins are SCD and SCE; a flop without one stops the flow.
def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return master.getName().startswith(PREFIX) and "D" in names and ({"CLK", "CLK_N"} & names) \
        and "GATE" not in names and "SCD" not in names


twins = {}
replaced = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    if not is_flop(master):
        continue
    name = master.getName()
    if name not in twins:
        twin = db.findMaster(PREFIX + "s" + name[len(PREFIX):])
        if twin is None:
            sys.exit(f"scan_replace: {name} ({inst.getName()}) has no scan twin")
        old_pins = {mterm.getName() for mterm in master.getMTerms()}
        new_pins = {mterm.getName() for mterm in twin.getMTerms()}
        if not old_pins <= new_pins or new_pins - old_pins != {"SCD", "SCE"}:
            sys.exit(f"scan_replace: {twin.getName()} is no scan twin of {name}")
        twins[name] = twin

    # REPLACEMENT
    old_name = inst.getName()
    new = odb.dbInst_create(block, twins[name], old_name + "__scan")
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin in SUPPLY_PINS or iterm.getNet() is None:
            continue
        new.findITerm(pin).connect(iterm.getNet())
    new.findITerm("SCE").connect(enable_net)
    odb.dbInst_destroy(inst)
    new.rename(old_name)
    replaced += 1

if not replaced:
    sys.exit("scan_replace: no flop found")
odb.write_db(db, output)
counts = {}
for inst in block.getInsts():
    counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
print(f"scan_replace: {replaced} flops replaced by their scan twins")
for name in sorted(counts):
    if name.startswith(PREFIX + "s") and "dlclkp" not in name:
        print(f"  {counts[name]:6d} {name}")
