#!/usr/bin/env python3
import argparse
import math
import re
import sys

from cut_lines import KEPT, PITCH, DIRECTION

# One step of the outline from the nets measured across the cut lines of a placed run. A line over USE of its
# kept tracks needs more open length: a line across the spine (crossed by met2 and met4) gets it from a wider
# core, whose added width all goes to the spine since the macro columns keep their size, and the line across
# the vector cache (crossed by met1 and met3) from a taller vector band. The rest of the added height follows
# from the aspect ratio.
USE = 0.70

parser = argparse.ArgumentParser()
parser.add_argument("--demand", required=True, help="scripts/cut_demand.py --placed output of the run")
parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--vector-band", type=float, required=True, help="the run's VECTOR_BAND in um")
parser.add_argument("--aspect", type=float, default=1.25)
parser.add_argument("--row", type=float, default=2.72)
parser.add_argument("--site", type=float, default=0.46)
arguments = parser.parse_args()

per_um = {direction: sum(KEPT[layer] / PITCH[layer] for layer in PITCH
                         if DIRECTION[layer] == direction and layer != "met5") for direction in ("v", "h")}
rows = {}
for line in open(arguments.demand):
    match = re.match(r"(.+?)\s{2,}((?:\d+\s+){8})(\d+)\s+(\d+)\s+([\d.]+)\s*$", line)
    if match:
        rows[match.group(1).strip()] = (int(match.group(3)), int(match.group(4)))
if not rows:
    sys.exit(f"outline_step: no cut lines in {arguments.demand}")

width, height = arguments.core
wider, taller, band_taller = 0.0, 0.0, 0.0
lines = [f"{'line':<34} {'nets':>5} {'kept':>5} {'use_pct':>7} {'adds_um':>7}"]
for name, (nets, kept) in rows.items():
    short = max(0.0, nets / USE - kept)
    across_spine = not name.startswith(("across", "west column", "east column"))
    added = short / per_um["v" if across_spine else "h"]
    if across_spine:
        wider = max(wider, added)
    elif name.startswith("across"):
        band_taller = max(band_taller, added)
    else:
        taller = max(taller, added)
    lines.append(f"{name:<34} {nets:>5} {kept:>5} {100 * nets / max(kept, 1):>7.1f} {added:>7.1f}")
grow_height = max(taller, wider / arguments.aspect)
new_height = math.ceil((height + grow_height) / arguments.row) * arguments.row
new_width = math.ceil(new_height * arguments.aspect / arguments.site) * arguments.site
band = math.ceil(arguments.vector_band + band_taller)
lines += [f"spine wider by {wider:.1f} um, bays taller by {taller:.1f} um, vector band taller by {band_taller:.1f} um, "
          f"for at most {USE:.0%} of the kept tracks",
          f"CORE_SIZE {new_width:.2f} {new_height:.2f} (from {width:.2f} {height:.2f}), VECTOR_BAND {band}"]
print("\n".join(lines))
