#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The ring of flow/power.tcl: two 5 um rings 2 um apart, 2 um off the core, VGND inside, VPWR outside, met5 along
# the head and foot and met4 along the sides. The chip feeds it every PITCH um.
RING_WIDTH, RING_SPACING, CORE_OFFSET = 5.0, 2.0, 2.0
PITCH = 200.0


def sources(plan):
    die, core = plan["die"], plan["core"]
    offsets = {"VPWR": CORE_OFFSET + RING_WIDTH + RING_SPACING + RING_WIDTH / 2,
               "VGND": CORE_OFFSET + RING_WIDTH / 2}
    points = {}
    for net, offset in offsets.items():
        along_x = [PITCH / 2 + PITCH * k for k in range(int(die[2] // PITCH) + 1) if PITCH / 2 + PITCH * k < die[2]]
        along_y = [PITCH / 2 + PITCH * k for k in range(int(die[3] // PITCH) + 1) if PITCH / 2 + PITCH * k < die[3]]
        found = []
        for x in along_x:
            found += [["met5", x, round(core[1] - offset, 2)], ["met5", x, round(core[3] + offset, 2)]]
        for y in along_y:
            found += [["met4", round(core[0] - offset, 2), y], ["met4", round(core[2] + offset, 2), y]]
        points[net] = found
    return points


def block(points):
    text = ""
    for net, found in points.items():
        text += f"sources.{net} = [\n"
        for index in range(0, len(found), 4):
            text += "    " + ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in found[index:index + 4]) + ",\n"
        text += "]\n"
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True, help="floorplan.json")
parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources follow the ring")
parser.add_argument("--check", action="store_true", help="fail if the configuration's sources are not these")
arguments = parser.parse_args()

wanted = block(sources(json.load(open(arguments.plan))))
text = open(arguments.toml).read()
pattern = re.compile(r"sources\.VPWR = \[\n.*?\n\]\nsources\.VGND = \[\n.*?\n\]\n", re.S)
match = pattern.search(text)
if match is None:
    sys.exit(f"power_sources: no sources.VPWR and sources.VGND lists in {arguments.toml}")
have = match.group(0)
if arguments.check:
    if have != wanted:
        sys.exit(f"power_sources: the feed points in {arguments.toml} are not on the ring of {arguments.plan}")
    print(f"power_sources: {arguments.toml} feeds the ring of {arguments.plan}")
else:
    open(arguments.toml, "w").write(text[:match.start()] + wanted + text[match.end():])
    print(f"power_sources: {arguments.toml} rewritten for the ring of {arguments.plan}")
