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
bay_mouth = float(setting("BAY_MOUTH"))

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


# COLUMNS AND SPINE
# The six 512x32 macros stand in two columns against the west and east core edges, three high, and the logic
# fills the open spine between them and the bays between the macros of a column, which open onto it. Every
# macro turns the side pins of its used ports towards the spine where it can. In each column the window banks
# read onto one shared bay, the line store's port faces the lower bay, and the write ports of the window banks
# face the top band and the lower bay. The vector cache stands at the spine's foot, VC0 upright over the foot
# channel that carries its write port and VC1 flipped above it, so that both read ports face the band between
# them, where the sequencer stands. The spine is open from the AXI pins at the head down to the vector cache.
ORIENT = {"wc0": "R180", "wc2": "MY", "ls0": "R180", "wc1": "MX", "wc3": "R0", "ls1": "MX", "vc0": "R0", "vc1": "MX"}

# Height left by the three macros of a column, shared among its bays by what they hold: the write registers of
# WC0 and WC1 in the top band, the window cache in the read bay, the line store and the write registers of WC2
# and WC3 in the lower bay.
BAY_SHARE = {"top": 0.20, "read": 0.50, "lower": 0.30}
FOOT_CHANNEL = 40.0

wc_width, wc_height = size("wc0")
vc_width, vc_height = size("vc0")


def snap_top(bottom, height):
    """Lowest bottom edge at or above bottom whose top edge is TOP_EDGE_OFFSET above the gcell grid."""
    top = bottom + height
    step = (TOP_EDGE_OFFSET - top) % GCELL
    return bottom + step


def snap_site(x):
    return round(x / site_width) * site_width


# Rows start on multiples of the row height from the die origin, so the die margin below the core is the first
# such multiple at which the bottom row, flush with the core, meets the gcell rule within 0.2 um.
row = math.ceil(margin / row_height)
while abs((row * row_height + wc_height) % GCELL - TOP_EDGE_OFFSET) > 0.2:
    row += 1
    if row * row_height > margin + 10 * GCELL:
        sys.exit("floorplan: no row near the die margin puts the bottom macros on the gcell rule")
core_y = row * row_height
# The chip top places the block by its die, so the die keeps the core's aspect ratio: its height is fixed by the
# rows' gcell rule below and the margin above, and the core stands centred in the width that the ratio gives.
die_height = round((core_y + core_height + margin) * 200) / 200
die_width = round(aspect * die_height * 200) / 200
core_x = math.floor((die_width - core_width) / 2 / site_width + 1e-6) * site_width
if core_x < margin or die_width - core_x - core_width < margin:
    sys.exit(f"floorplan: a {aspect}:1 die of {die_width:.2f} x {die_height:.2f} um leaves less than the "
             f"{margin} um margin beside the core")
die = (0.0, 0.0, die_width, die_height)
core_right, core_top = core_x + core_width, core_y + core_height

spare = core_height - 3 * wc_height - GCELL
if spare < 3 * (2 * halo + 20):
    sys.exit(f"floorplan: the core ({core_width:.1f} x {core_height:.1f} um, {origin}) leaves {spare:.1f} um "
             f"beside three macros of a column for three bays. Raise CORE_SIZE or lower CORE_UTILIZATION.")
# LS0 and LS1 tie their unused port 1 and clock it, and its clk1 and two address pins lie on the edge that faces
# the foot, so they stand one gcell above it.
ls_y = core_y + GCELL
low_y = snap_top(ls_y + wc_height + BAY_SHARE["lower"] * spare, wc_height)
high_y = snap_top(low_y + wc_height + BAY_SHARE["read"] * spare, wc_height)
while high_y + wc_height > core_top - 2 * halo - 20:
    high_y -= GCELL

west_x = core_x + math.ceil(edge_gap / site_width) * site_width
east_x = math.floor((core_right - edge_gap - wc_width) / site_width + 1e-6) * site_width
spine = (west_x + wc_width + halo, east_x - halo)
if spine[1] - spine[0] < vc_width + 2 * column_gap + 2 * halo:
    sys.exit(f"floorplan: the spine is {spine[1] - spine[0]:.1f} um wide, too narrow for the {vc_width:.1f} um "
             f"vector cache and a {column_gap:.0f} um way on each side")
# The vector cache stands off the west column by a way for wires only, so that the interpolator has one wide way
# east of it, joined to the east lower bay and the output stream. Centred (run R18), the interpolator filled both
# ways, and its own nets crossed the vector cache on met5 and through the vector band.
west_way = float(setting("WEST_WAY"))
vc_x = snap_site(spine[0] + west_way + halo)
if spine[1] - vc_x - vc_width - halo < column_gap:
    sys.exit(f"floorplan: a {west_way:.0f} um west way leaves no {column_gap:.0f} um way east of the vector cache")
vc0_y = snap_top(core_y + FOOT_CHANNEL, vc_height)
vc1_y = snap_top(vc0_y + vc_height + float(setting("VECTOR_BAND")), vc_height)

placement = {
    "ls0": (west_x, ls_y), "wc2": (west_x, low_y), "wc0": (west_x, high_y),
    "ls1": (east_x, ls_y), "wc3": (east_x, low_y), "wc1": (east_x, high_y),
    "vc0": (vc_x, vc0_y), "vc1": (vc_x, vc1_y),
}

# DIE, CORE AND ROWS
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

# The channels between the columns and the core edges carry the side pins of the macros' read ports, so they are
# kept for routing beside every macro. The foot channel under VC0 keeps its rows for VC0's write registers only.
for key in ("ls0", "wc2", "wc0"):
    x0, y0, x1, y1 = rect(key)
    blockage(core_x, max(y0 - halo, core_y), x0 - halo, min(y1 + halo, core_top), False, f"edge channel beside {key}")
for key in ("ls1", "wc3", "wc1"):
    x0, y0, x1, y1 = rect(key)
    blockage(x1 + halo, max(y0 - halo, core_y), core_right, min(y1 + halo, core_top), False, f"edge channel beside {key}")
vc0_box, vc1_box = rect("vc0"), rect("vc1")
blockage(vc0_box[0], core_y, vc0_box[2], vc0_box[1] - halo, True, "foot channel under VC0")

# The west way is kept for the wires to the west lower bay. Open in run R20, it took window-cache cells whose
# nets crossed the vector cache on met5 to the east way.
blockage(spine[0], core_y, vc0_box[0] - halo, vc1_box[3] + halo, True, "west way, for wires")

# The mouth of the east lower bay, where LS1 and WC3 face the spine, is kept for wires over its first BAY_MOUTH um.
# In run R41 the placer filled it with interpolator and clock-tree cells, and the first global route overflowed on
# met3 at the macros' west corners (x 1,656 to 1,690 um), where every wire between the spine and the bay turns.
ls1_box, wc3_box = rect("ls1"), rect("wc3")
blockage(spine[1], ls1_box[3] + halo, ls1_box[0] + bay_mouth, wc3_box[1] - halo, True,
         "mouth of the east lower bay, for wires")

# The east way stays open for cells. With both ways kept for wires (run R17), 409,000 um2 of placement area was
# lost, and the interpolator, packed out of the spine, split across VC1 with its own nets crossing it on met5.

# Gaps under SLIVER um get no tap, so nothing may be placed there.
edges = {"left": core_x, "bottom": core_y, "right": core_right, "top": core_top}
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

# REGIONS
# Bays by column, from the macros' edges; the spine from the columns' halos.
west, east = rect("wc0"), rect("wc1")
top_band = (rect("wc0")[3] + halo, core_top)
read_bay = (rect("wc2")[3] + halo, rect("wc0")[1] - halo)
lower_bay = (rect("ls0")[3] + halo, rect("wc2")[1] - halo)
spine_top = vc1_box[3] + halo
spine_split = (read_bay[0] + read_bay[1]) / 2
# The search needs more than the spine beside the read bays, so it takes the lower part of the head too.
head_split = read_bay[1] + 0.3 * (core_top - read_bay[1])
regions = {
    "west top band": (core_x, top_band[0], spine[0], core_top),
    "east top band": (spine[1], top_band[0], core_right, core_top),
    "west read bay": (west_x, read_bay[0], spine[0], read_bay[1]),
    "east read bay": (spine[1], read_bay[0], east[2], read_bay[1]),
    "west lower bay": (west_x, lower_bay[0], spine[0], lower_bay[1]),
    "east lower bay": (spine[1], lower_bay[0], east[2], lower_bay[1]),
    "spine head": (spine[0], head_split, spine[1], core_top),
    "spine centre": (spine[0], read_bay[1], spine[1], head_split),
    "spine middle": (spine[0], spine_top, spine[1], read_bay[1]),
    "west strip": (spine[0], core_y, vc0_box[0] - halo, spine_top),
    "east strip": (vc0_box[2] + halo, core_y, spine[1], spine_top),
    "vector band": (vc0_box[0], vc0_box[3] + halo, vc0_box[2], vc1_box[1] - halo),
    "foot channel": (vc0_box[0], core_y, vc0_box[2], vc0_box[1] - halo),
}

# Seed regions of each unit for global placement (capture_place.py). The fetch takes the spine's head under the
# AXI pins and the top bands, the window cache the two read bays, the search the spine between them. The
# interpolator writes and reads both line-store macros and feeds the output stream, and takes from the fetch only
# its return data and from the sequencer its vectors, so it stands in the wide way east of the vector cache and
# in the east lower bay, with the output stream. Seeded above VC1 (run R17), the placer pulled half of it down to
# the line store, and its own nets crossed VC1.
seed_areas = {
    ("ref_fetch", "tile_tags"): ("spine head", "west top band", "east top band"),
    ("window_cache",): ("west read bay", "east read bay"),
    ("refine_search",): ("spine centre",),
    ("interpolator",): ("east strip", "east lower bay"),
    ("line_store",): ("west lower bay", "east lower bay"),
    ("out_stream",): ("east lower bay",),
    ("side_intake",): ("west lower bay",),
    ("mb_sequencer", "csr", "reg_reset", "reg_clock_mux", "core_reset"): ("vector band",),
}
seeds = {unit: [regions[name] for name in names] for units_, names in seed_areas.items() for unit in units_}

# Unit groups by region, for the pins and the cut-line budget (scripts/cut_lines.py).
groups = {
    "fetch": {"box": list(regions["spine head"]), "units": ["ref_fetch", "tile_tags", "window_writes"]},
    "window": {"box": [west_x, read_bay[0], east[2], read_bay[1]], "units": ["window_cache"]},
    "search": {"box": list(regions["spine centre"]), "units": ["refine_search"]},
    "interpolator": {"box": list(regions["east strip"]), "units": ["interpolator"]},
    "line store": {"box": [west_x, lower_bay[0], east[2], lower_bay[1]], "units": ["line_store"]},
    "output": {"box": list(regions["east lower bay"]), "units": ["out_stream"]},
    "vector": {"box": list(regions["vector band"]),
               "units": ["mb_sequencer", "side_intake", "vector_cache", "csr", "reg_reset", "reg_clock_mux",
                         "core_reset"]},
}

# Pin spans by interface: the AXI read master over the spine's head, side information at the west lower bay,
# the register port and the clocks at the west read bay, the output stream at the east lower bay, the test ports on the
# south edge under the strips and the vector cache.
pin_spans = {
    "axi": ("top", spine[0], spine[1]),
    "register port": ("left", read_bay[0], read_bay[1]),
    "side": ("left", lower_bay[0], lower_bay[1]),
    "clocks": ("left", read_bay[0], read_bay[1]),
    "stream": ("right", lower_bay[0], lower_bay[1]),
    "test": ("bottom", spine[0], spine[1]),
}


def pin_box(edge, low, high):
    return {"top": [low, die[3], high, die[3]], "bottom": [low, 0.0, high, 0.0],
            "left": [0.0, low, 0.0, high], "right": [die[2], low, die[2], high]}[edge]


# Every line that the nets cross between regions: across the spine at each step of its height, through the
# ways beside VC1, and along the columns' inner edges, which only horizontal layers cross beside a macro.
vc1_middle = (vc1_box[1] + vc1_box[3]) / 2
cut_lines = [
    {"name": "spine head to the search", "from": [core_x, head_split], "to": [core_right, head_split]},
    {"name": "search to the read bays", "from": [core_x, read_bay[1]], "to": [core_right, read_bay[1]]},
    {"name": "read bays to the spine middle", "from": [core_x, spine_split], "to": [core_right, spine_split]},
    {"name": "spine middle to VC1", "from": [core_x, spine_top], "to": [core_right, spine_top]},
    {"name": "ways beside VC1", "from": [core_x, vc1_middle], "to": [core_right, vc1_middle]},
    {"name": "through the vector band", "from": [core_x, (vc0_box[3] + vc1_box[1]) / 2],
     "to": [core_right, (vc0_box[3] + vc1_box[1]) / 2]},
    {"name": "west column to the spine", "from": [west[2], core_y], "to": [west[2], core_top]},
    {"name": "east column to the spine", "from": [east[0], core_y], "to": [east[0], core_top]},
    {"name": "across the vector cache", "from": [(vc0_box[0] + vc0_box[2]) / 2, core_y],
     "to": [(vc0_box[0] + vc0_box[2]) / 2, spine_top]},
]

plan = {
    "die": die, "core": core, "origin": origin,
    "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
    "utilization_pct": round(100 * cell_area / (core_width * core_height - macro_area), 2),
    "settings": {name: os.environ.get(name) for name in
                 ("CORE_UTILIZATION", "CORE_ASPECT", "CORE_SIZE", "CORE_MARGIN", "MACRO_HALO", "COLUMN_GAP",
                  "WEST_WAY", "EDGE_GAP", "VECTOR_BAND", "SLIVER", "BAY_MOUTH")},
    "macros": {key: {"name": macros[key].getName(), "orient": ORIENT[key], "box": rect(key)} for key in macros},
    "regions": regions,
    "spine": spine,
    "groups": groups,
    "seeds": seeds,
    "pin_spans": {name: {"edge": edge, "span": [round(low, 2), round(high, 2)]}
                  for name, (edge, low, high) in pin_spans.items()},
    "pins": {name: pin_box(*spec) for name, spec in pin_spans.items()},
    "cut_lines": cut_lines,
    "blockages": blockages,
    "gcell_um": GCELL, "top_edge_offset_um": TOP_EDGE_OFFSET,
}
with open(plan_file, "w") as handle:
    json.dump(plan, handle, indent=1)
print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um ({origin}), die {die[2]:.2f} x {die[3]:.2f} um, "
      f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, utilization {plan['utilization_pct']}%")
for name, (x0, y0, x1, y1) in regions.items():
    print(f"floorplan: {name}: {x1 - x0:.1f} x {y1 - y0:.1f} um at ({x0:.1f}, {y0:.1f})")
for key in sorted(macros):
    print(f"floorplan: {key} {ORIENT[key]} at {[round(v, 2) for v in rect(key)]}")
for item in blockages:
    print(f"floorplan: {'soft' if item['soft'] else 'hard'} blockage {item['box']}: {item['reason']}")
