#!/usr/bin/env python3
"""Spare-cell map"""

# Draw a level's spare cells as an SVG picture from its routed DEF: every
# spare cell, the ones that revision B took, and the cells that it
# released, over the die, its macros and its partitions
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the macros' sizes")
parser.add_argument("--changes", required=True, help="the change's record of used and released cells")
parser.add_argument("--title", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the macro sizes
sizes = {}
for path in args.lef:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

# Read the die and the placed components
with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    sys.exit(f"spare_map: no components in {args.def_file}")
places = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
    places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
print(f"spare_map: {len(places)} placed components in {args.def_file}")

# Read the change's record
used = []
released = []
with open(args.changes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "used":
            used.append(fields[1])
        elif len(fields) >= 2 and fields[0] == "released":
            released.append(fields[1])
for name in used + released:
    if name not in places:
        sys.exit(f"spare_map: {name} is not placed in {args.def_file}")
if not used:
    sys.exit(f"spare_map: {args.changes} names no used spare cell")

# Scale the die to 900 pixels on its longer side
width = die[2] - die[0]
height = die[3] - die[1]
scale = 900.0 / max(width, height)
legend = 70


def point(x, y):
    return (x - die[0]) * scale, (die[3] - y) * scale + legend


spares = [name for name in places if name.startswith("spare_")]
lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" height="{height * scale + legend:.0f}" '
         f'font-family="DejaVu Sans" font-size="13">',
         f'<rect x="0" y="{legend}" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="#f4f4f4" stroke="black"/>',
         f'<text x="6" y="18">{args.title}</text>',
         f'<circle cx="12" cy="38" r="3" fill="#3060c0"/><text x="22" y="42">spare cell, free ({len(spares) - len(used)})</text>',
         f'<circle cx="12" cy="58" r="5" fill="#d02020"/>'
         f'<text x="22" y="62">taken by revision B ({len(used)})</text>']
if released:
    lines.append(f'<rect x="250" y="32" width="10" height="10" fill="#f0a000"/><text x="266" y="42">released ({len(released)})</text>')

# Macros and partitions
for name, (master, x, y, orient) in sorted(places.items()):
    if master not in sizes or sizes[master][0] < 5.0:
        continue
    w, h = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        w, h = h, w
    left, top = point(x, y + h)
    label = f'<text x="{left + 4:.1f}" y="{top + 16:.1f}" fill="#404040">{name}</text>' if master == "kmb_join" else ""
    lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" '
                 f'fill="#d8d8d8" stroke="#808080"/>{label}')

# Spare cells, then the used and released ones on top
for name in spares:
    cx, cy = point(places[name][1], places[name][2])
    lines.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="1.2" fill="#3060c0"/>')
for name in released:
    cx, cy = point(places[name][1], places[name][2])
    lines.append(f'<rect x="{cx - 5:.1f}" y="{cy - 5:.1f}" width="10" height="10" fill="#f0a000"/>')
for name in used:
    cx, cy = point(places[name][1], places[name][2])
    lines.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="5" fill="#d02020"/>')
lines.append("</svg>")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"spare_map: {len(spares)} spare cells, {len(used)} used, {len(released)} released, wrote {args.out}")
