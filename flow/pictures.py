import json
import os
import struct
import sys
import zlib

import numpy
import odb

database, plan_path, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
plan = json.load(open(plan_path))
die = block.getDieArea()
width_um, height_um = die.dx() / units, die.dy() / units

BIN = 20.0
columns, rows = int(numpy.ceil(width_um / BIN)), int(numpy.ceil(height_um / BIN))


def write_png(path, pixels):
    """pixels: rows x columns x 3 uint8, top row first."""
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def heat(value):
    """0..1 to a blue, green, yellow, red ramp."""
    value = numpy.clip(value, 0, 1)
    red = numpy.clip(2 * value, 0, 1)
    green = numpy.clip(2 - 2 * value, 0, 1) * numpy.clip(3 * value, 0, 1)
    blue = numpy.clip(1 - 3 * value, 0, 1)
    return (numpy.stack([red, green, blue], axis=-1) * 255).astype(numpy.uint8)


# CELL DENSITY AND RUDY BY BIN
density = numpy.zeros((rows, columns))
free = numpy.full((rows, columns), BIN * BIN)
for inst in block.getInsts():
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units
    if inst.getMaster().isBlock():
        for r in range(int(y0 // BIN), min(rows, int(numpy.ceil(y1 / BIN)))):
            for c in range(int(x0 // BIN), min(columns, int(numpy.ceil(x1 / BIN)))):
                overlap_x = min(x1, (c + 1) * BIN) - max(x0, c * BIN)
                overlap_y = min(y1, (r + 1) * BIN) - max(y0, r * BIN)
                free[r, c] -= max(0, overlap_x) * max(0, overlap_y)
        continue
    column, row = int(((x0 + x1) / 2) // BIN), int(((y0 + y1) / 2) // BIN)
    if 0 <= row < rows and 0 <= column < columns:
        density[row, column] += (x1 - x0) * (y1 - y0)

# RUDY: each net spreads its bounding box's half perimeter evenly over the box, in um of wire per um2.
rudy = numpy.zeros((rows, columns))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    points = [iterm.getBBox() for iterm in net.getITerms()] + [
        bpin.getBBox() for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    if len(points) < 2:
        continue
    x0 = min(p.xMin() for p in points) / units
    x1 = max(p.xMax() for p in points) / units
    y0 = min(p.yMin() for p in points) / units
    y1 = max(p.yMax() for p in points) / units
    x1, y1 = max(x1, x0 + 1.0), max(y1, y0 + 1.0)
    w, h = x1 - x0, y1 - y0
    r0, r1 = int(y0 // BIN), min(rows - 1, int(y1 // BIN))
    c0, c1 = int(x0 // BIN), min(columns - 1, int(x1 // BIN))
    edges_x = numpy.arange(c0, c1 + 2) * BIN
    edges_y = numpy.arange(r0, r1 + 2) * BIN
    share_x = numpy.clip(numpy.minimum(edges_x[1:], x1) - numpy.maximum(edges_x[:-1], x0), 0, None)
    share_y = numpy.clip(numpy.minimum(edges_y[1:], y1) - numpy.maximum(edges_y[:-1], y0), 0, None)
    rudy[r0:r1 + 1, c0:c1 + 1] += (w + h) / (w * h) * numpy.outer(share_y, share_x) / (BIN * BIN)

# Routing supply per um2 on met1 to met5 less what the supply straps take: tracks per um, halved for met1,
# which the cells' own pins and rails mostly use.
pitches = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92, "met5": 3.4}
supply = sum(1 / pitch for pitch in pitches.values()) - 0.5 / pitches["met1"] - 2 * 1.6 / 54.4
congestion = rudy / supply
utilization = numpy.where(free > 1, density / numpy.maximum(free, 1), 0)

# REGIONS
core = plan["core"]
macros = plan["macros"]
regions = {name: tuple(box) for name, box in plan["regions"].items()}
lines = [f"database {database}", f"bins of {BIN:.0f} um; density is cell area over the free area of a bin; "
         f"congestion is RUDY over {supply:.2f} um of track per um2",
         "RUDY counts net bounding boxes only and reads well below routed demand; it ranks regions, and global "
         "routing judges them",
         f"{'region':<18} {'cells_um2':>10} {'density_pct':>11} {'peak_density_pct':>16} {'mean_congestion':>15} "
         f"{'peak_congestion':>15}"]
for name, (x0, y0, x1, y1) in regions.items():
    r0, r1 = int(y0 // BIN), max(int(y0 // BIN) + 1, int(y1 // BIN))
    c0, c1 = int(x0 // BIN), max(int(x0 // BIN) + 1, int(x1 // BIN))
    cells = density[r0:r1, c0:c1].sum()
    space = free[r0:r1, c0:c1].sum()
    lines.append(f"{name:<18} {cells:>10.0f} {100 * cells / max(space, 1):>11.1f} "
                 f"{100 * utilization[r0:r1, c0:c1].max():>16.1f} {congestion[r0:r1, c0:c1].mean():>15.2f} "
                 f"{congestion[r0:r1, c0:c1].max():>15.2f}")
lines.append(f"{'whole core':<18} {density.sum():>10.0f} {100 * density.sum() / free.sum():>11.1f} "
             f"{100 * utilization.max():>16.1f} {congestion.mean():>15.2f} {congestion.max():>15.2f}")
hot = int((congestion > 1.0).sum())
lines.append(f"bins over the routing supply: {hot} of {rows * columns}")
open(os.path.join(out_dir, "density_by_region.txt"), "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

# PICTURES
scale = 4


def enlarge(image):
    return numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)[::-1]


write_png(os.path.join(out_dir, "density.png"), enlarge(heat(utilization)))
write_png(os.path.join(out_dir, "congestion.png"), enlarge(heat(congestion / 1.2)))

# Layout: cells as grey by density, macros, blockages and pins by interface.
pixel = BIN / scale
picture = numpy.full((rows * scale, columns * scale, 3), 255, numpy.uint8)
grey = (235 - 160 * numpy.clip(utilization, 0, 1)).astype(numpy.uint8)
picture[:, :] = numpy.repeat(numpy.repeat(grey, scale, 0), scale, 1)[..., None]


def fill(box, colour, outline=False):
    x0, y0, x1, y1 = (int(v / pixel) for v in box)
    y0, y1 = max(0, y0), min(picture.shape[0] - 1, y1)
    x0, x1 = max(0, x0), min(picture.shape[1] - 1, x1)
    if outline:
        picture[y0:y1 + 1, [x0, x1]] = colour
        picture[[y0, y1], x0:x1 + 1] = colour
    else:
        picture[y0:y1 + 1, x0:x1 + 1] = colour


for blockage in plan["blockages"]:
    fill(blockage["box"], (200, 120, 40) if not blockage["soft"] else (120, 170, 220), outline=True)
colours = {"wc": (60, 90, 170), "ls": (60, 140, 90), "vc": (150, 80, 150)}
for key, macro in macros.items():
    fill(macro["box"], colours[key[:2]])
    x0, y0, x1, y1 = macro["box"]
    port0_top = macro["orient"] in ("MX", "R180")
    fill((x0, y1 - 8, x1, y1) if port0_top else (x0, y0, x1, y0 + 8), (250, 200, 60))
    fill(macro["box"], (0, 0, 0), outline=True)
fill(core, (0, 0, 0), outline=True)
interfaces = {"m_axi_": (220, 40, 40), "m_axis_": (230, 130, 0), "side_": (0, 150, 0), "csr_": (0, 120, 200),
              "scan_": (120, 0, 160), "test_": (120, 0, 160)}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName().replace("\\", "")
    colour = next((c for prefix, c in sorted(interfaces.items(), key=lambda i: -len(i[0]))
                   if name.startswith(prefix)), (0, 0, 0))
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        cx, cy = (box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units
        fill((cx - 12, cy - 12, cx + 12, cy + 12), colour)
write_png(os.path.join(out_dir, "layout.png"), picture[::-1])
print(f"pictures: layout.png, density.png and congestion.png in {out_dir}")
