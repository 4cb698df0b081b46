import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

source, target, plan_file = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: setting {name} is not set")
    return value


def um(value):
    return value / units


def dbu(value):
    return int(round(value * 200)) * units // 200


utilization = float(setting("CORE_UTILIZATION")) / 100
aspect = float(setting("CORE_ASPECT"))
frozen = setting("CORE_SIZE").split()
margin = float(setting("CORE_MARGIN"))
halo = float(setting("MACRO_HALO"))
column_gap = float(setting("COLUMN_GAP"))
edge_gap = float(setting("EDGE_GAP"))
sliver = float(setting("SLIVER"))

# Global routing cells are 6.9 um (15 met2 tracks) from the die origin; SRAM top edges 0.8 um above a multiple
# of that routed, 2.5 and 3.6 um above overflowed.
GCELL = 6.9
TOP_EDGE_OFFSET = 0.8

site = None
for lib in tech.getDB().getLibs():
    site = site or lib.findSite("unithd")
if site is None:
    sys.exit("floorplan: no unithd site")
site_width, row_height = um(site.getWidth()), um(site.getHeight())

# MACROS BY QUERY
macros = {}
cell_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        match = re.search(r"u_(vc|wc|ls)(\d)\b", inst.getName())
        if not match:
            sys.exit(f"floorplan: macro {inst.getName()} is none of the vc, wc or ls memories")
        key = match.group(1) + match.group(2)
        if key in macros:
            sys.exit(f"floorplan: two macros match {key}")
        macros[key] = inst
    else:
        cell_area += um(master.getWidth()) * um(master.getHeight())
expected = {"wc0", "wc1", "wc2", "wc3", "ls0", "ls1", "vc0", "vc1"}
if set(macros) != expected:
    sys.exit(f"floorplan: macros found {sorted(macros)}, expected {sorted(expected)}")


def size(key):
    master = macros[key].getMaster()
    return um(master.getWidth()), um(master.getHeight())


macro_area = sum(w * h for w, h in map(size, macros))

# OUTLINE
if frozen:
    core_width, core_height = map(float, frozen)
    origin = "frozen"
else:
    core_area = cell_area / utilization + macro_area
    core_width = math.sqrt(core_area * aspect)
    core_height = core_width / aspect
    origin = "derived"
core_width = math.ceil(core_width / site_width - 1e-6) * site_width
core_height = math.ceil(core_height / row_height - 1e-6) * row_height


# MACRO EDGES AND PINS
# Pins of a memory by the edge that they lie on in orientation R0: port 0 data on the bottom, port 1 on the top.
def edge_pins(key):
    master = macros[key].getMaster()
    width, height = master.getWidth(), master.getHeight()
    found = {"bottom": [], "top": []}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            box = mpin.getBBox()
            if box.yMin() <= 0:
                found["bottom"].append(mterm.getName())
            elif box.yMax() >= height:
                found["top"].append(mterm.getName())
            break
    return found


def connected(key, pins):
    inst = macros[key]
    return [pin for pin in pins if inst.findITerm(pin) and inst.findITerm(pin).getNet() is not None]


# Which R0 edge of each memory faces a band, given its orientation: MX (FS) swaps bottom and top.
ORIENT = {"wc0": "MX", "wc1": "MX", "wc2": "R0", "wc3": "R0", "ls0": "MX", "ls1": "MX", "vc0": "MX", "vc1": "R0"}


def facing(key, side):
    if ORIENT[key] == "MX":
        side = {"top": "bottom", "bottom": "top"}[side]
    return edge_pins(key)[side]


# BANDS
# A band holds two halos and 20 um of rows, a share of a track for each pin on the macro edges that face it,
# and a capture row for each connected read data pin that faces it.
def band_height(faces):
    pins = sum(len(facing(key, side)) for key, side in faces)
    reads = sum(len([p for p in connected(key, facing(key, side)) if p.startswith("dout")]) for key, side in faces)
    return 2 * halo + 20 + 0.15 * pins + 0.375 * reads, pins, reads


bands = {}
bands["B"] = band_height([("ls0", "top"), ("ls1", "top"), ("wc2", "bottom"), ("wc3", "bottom")])
bands["A"] = band_height([("wc2", "top"), ("wc3", "top"), ("wc0", "bottom"), ("wc1", "bottom")])
bands["top"] = band_height([("wc0", "top"), ("wc1", "top")])

wc_width, wc_height = size("wc0")
vc_width, vc_height = size("vc0")


def snap_top(bottom, height):
    """Lowest bottom edge at or above bottom whose top edge is TOP_EDGE_OFFSET above the gcell grid."""
    top = bottom + height
    step = (TOP_EDGE_OFFSET - top) % GCELL
    return bottom + step


# Rows start on multiples of the row height from the die origin, so the die margin below the core is the first
# such multiple at which the bottom row, flush with the core, meets the gcell rule within 0.2 um.
core_x = math.ceil(margin / site_width) * site_width
row = math.ceil(margin / row_height)
while abs((row * row_height + wc_height) % GCELL - TOP_EDGE_OFFSET) > 0.2:
    row += 1
    if row * row_height > margin + 10 * GCELL:
        sys.exit("floorplan: no row near the die margin puts the bottom macros on the gcell rule")
core_y = row * row_height

# Height beyond the macros and the bands' needs is shared among the bands in proportion to their needs, since
# they are the only channels across the memory columns.
ls_y = core_y
stack = 3 * wc_height + sum(band[0] for band in bands.values())
spare = core_height - stack
if spare < 0:
    sys.exit(f"floorplan: the core ({core_width:.1f} x {core_height:.1f} um, {origin}) is {-spare:.1f} um too "
             f"short for three macro rows and bands of {', '.join(f'{b[0]:.1f}' for b in bands.values())} um. "
             f"Raise CORE_SIZE or lower CORE_UTILIZATION.")
share = {name: band[0] * (1 + spare / sum(b[0] for b in bands.values())) for name, band in bands.items()}
wc_mid_y = snap_top(ls_y + wc_height + share["B"], wc_height)
wc_top_y = snap_top(wc_mid_y + wc_height + share["A"], wc_height)
if wc_top_y + wc_height > core_y + core_height - bands["top"][0]:
    wc_top_y = snap_top(wc_mid_y + wc_height + bands["A"][0], wc_height)
top_band = core_y + core_height - (wc_top_y + wc_height)
if top_band < bands["top"][0]:
    sys.exit(f"floorplan: the core ({core_width:.1f} x {core_height:.1f} um, {origin}) leaves a top band of "
             f"{top_band:.1f} um; the pins facing it need {bands['top'][0]:.1f} um. Raise CORE_SIZE or lower "
             f"CORE_UTILIZATION.")

column1_x = core_x + math.ceil(edge_gap / site_width) * site_width
column2_x = column1_x + wc_width + math.ceil(column_gap / site_width) * site_width
columns_end = column2_x + wc_width
core_right = core_x + core_width
vc_x = core_right - vc_width
if vc_x - columns_end < column_gap:
    sys.exit(f"floorplan: the east strip is {core_right - columns_end:.1f} um wide, too narrow for the "
             f"{vc_width:.1f} um vector cache and a {column_gap:.0f} um gap")

# The vector cache write ports face the gap between VC1 and VC0, level with band B.
vc0_y = snap_top(ls_y + wc_height - vc_height, vc_height)
if vc0_y - core_y < sliver:
    sys.exit(f"floorplan: VC0 leaves {vc0_y - core_y:.1f} um below it for its read port, under {sliver} um")
vc1_y = snap_top(wc_mid_y, vc_height)

placement = {
    "ls0": (column1_x, ls_y), "ls1": (column2_x, ls_y),
    "wc2": (column1_x, wc_mid_y), "wc3": (column2_x, wc_mid_y),
    "wc0": (column1_x, wc_top_y), "wc1": (column2_x, wc_top_y),
    "vc0": (vc_x, vc0_y), "vc1": (vc_x, vc1_y),
}

# DIE, CORE AND ROWS
die = (0.0, 0.0, core_x + core_width + margin, core_y + core_height + margin)
core = (core_x, core_y, core_x + core_width, core_y + core_height)
design.evalTclString(
    f"initialize_floorplan -site unithd -die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
    f"-core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
design.evalTclString("make_tracks")

# MACRO PLACEMENT
for key, (x, y) in placement.items():
    inst = macros[key]
    inst.setOrient(ORIENT[key])
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if abs(box.xMin() - dbu(x)) > 1 or abs(box.yMin() - dbu(y)) > 1:
        sys.exit(f"floorplan: {key} landed at ({um(box.xMin())}, {um(box.yMin())}), not at ({x}, {y})")


def rect(key):
    box = macros[key].getBBox()
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


# BLOCKAGES
blockages = []


def blockage(x0, y0, x1, y1, soft, reason):
    if x1 - x0 <= 0 or y1 - y0 <= 0:
        return
    item = odb.dbBlockage_create(block, dbu(x0), dbu(y0), dbu(x1), dbu(y1))
    if soft:
        item.setSoft()
    blockages.append({"box": [round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)],
                      "soft": soft, "reason": reason})


# Halos are hard blockages as well as cut rows, since global placement does not look at rows.
for key in sorted(macros):
    x0, y0, x1, y1 = rect(key)
    blockage(max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]),
             False, f"halo of {key}")

# The placer would fill the channels beside the memories and their mouths on the bands, and global routing
# then overflows there, so the channels get soft blockages.
stack_top = rect("wc0")[3]
for x0, x1, top, reason in ((core_x, column1_x, stack_top, "west channel"),
                            (rect("wc2")[2], column2_x, stack_top, "channel between the window cache columns"),
                            (columns_end, vc_x, rect("vc1")[3], "channel west of the vector cache")):
    if x1 - x0 < 3 * column_gap:
        blockage(x0, core_y, x1, top, True, reason)

# Gaps under SLIVER um get no tap, so nothing may be placed there.
edges = {"left": core_x, "bottom": core_y, "right": core_right, "top": core_y + core_height}
for key in macros:
    x0, y0, x1, y1 = rect(key)
    for gap, box in ((x0 - edges["left"], (edges["left"], y0, x0, y1)),
                     (edges["right"] - x1, (x1, y0, edges["right"], y1)),
                     (y0 - edges["bottom"], (x0, edges["bottom"], x1, y0)),
                     (edges["top"] - y1, (x0, y1, x1, edges["top"]))):
        if 0.01 < gap < sliver:
            blockage(*box, False, f"{gap:.1f} um sliver beside {key}")
keys = sorted(macros)
for index, first in enumerate(keys):
    for second in keys[index + 1:]:
        a, b = rect(first), rect(second)
        if a[0] < b[2] and b[0] < a[2]:
            low, high = (a, b) if a[1] < b[1] else (b, a)
            gap = high[1] - low[3]
            if 0.01 < gap < sliver:
                blockage(max(a[0], b[0]), low[3], min(a[2], b[2]), high[1], False, f"sliver between {first} and {second}")
        if a[1] < b[3] and b[1] < a[3]:
            low, high = (a, b) if a[0] < b[0] else (b, a)
            gap = high[0] - low[2]
            if 0.01 < gap < sliver:
                blockage(low[2], max(a[1], b[1]), high[0], min(a[3], b[3]), False, f"sliver between {first} and {second}")

odb.write_db(tech.getDB(), target)

# PLAN FOR PINS, TAPS AND CHECKS
band_spans = {
    "B": (rect("ls0")[3], rect("wc2")[1]),
    "A": (rect("wc2")[3], rect("wc0")[1]),
    "top": (rect("wc0")[3], core[3]),
}
plan = {
    "die": die, "core": core, "origin": origin,
    "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
    "utilization_pct": round(100 * cell_area / (core_width * core_height - macro_area), 2),
    "settings": {name: os.environ.get(name) for name in
                 ("CORE_UTILIZATION", "CORE_ASPECT", "CORE_SIZE", "CORE_MARGIN", "MACRO_HALO", "COLUMN_GAP",
                  "EDGE_GAP", "SLIVER")},
    "macros": {key: {"name": macros[key].getName(), "orient": ORIENT[key], "box": rect(key)} for key in macros},
    "bands": {name: {"span": band_spans[name], "needed": round(bands[name][0], 1), "pins": bands[name][1],
                     "read_pins": bands[name][2]} for name in bands},
    "east_strip": [columns_end + column_gap, core_right],
    "blockages": blockages,
    "gcell_um": GCELL, "top_edge_offset_um": TOP_EDGE_OFFSET,
}
with open(plan_file, "w") as handle:
    json.dump(plan, handle, indent=1)
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um ({origin}), die {die[2]:.2f} x {die[3]:.2f} um, "
      f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {plan['utilization_pct']}%")
for name, (low, high) in band_spans.items():
    print(f"floorplan: band {name}: {high - low:.1f} um (needs {bands[name][0]:.1f}, {bands[name][1]} pins, "
          f"{bands[name][2]} read data pins)")
for item in blockages:
    print(f"floorplan: {'soft' if item['soft'] else 'hard'} blockage {item['box']}: {item['reason']}")
