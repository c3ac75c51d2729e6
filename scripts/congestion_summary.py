#!/usr/bin/env python3
"""Sum the global router's congestion report over the sram column and the east pair.

A report that says only 'no congestion' was written by the layout script where the router
found no edge over capacity; any other report must hold violations that this script reads.
"""
import re
import sys

report, design, sram = sys.argv[1], sys.argv[2], sys.argv[3]

boxes = []
units = None
with open(design) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(rf"\s*- (\S+) {sram} \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", line)
        if match:
            boxes.append((int(match.group(2)), int(match.group(3))))
if units is None or len(boxes) != 4:
    sys.exit(f"{design}: expected units and 4 srams, found {len(boxes)}")
boxes.sort()
width, height = 16.72, 84.0
column = (boxes[0][0] / units, boxes[0][1] / units, boxes[3][0] / units + width, boxes[0][1] / units + height)
east = (boxes[2][0] / units, column[1], column[2], column[3])

edges = []
with open(report) as text:
    content = text.read()
for kind, comment, x0, y0, x1, y1 in re.findall(
        r"violation type: (\w+) congestion.*?comment: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
        content, re.S):
    usage = re.search(r"capacity:(\d+) usage:(\d+)", comment)
    if not usage:
        sys.exit(f"{report}: unread comment {comment}")
    over = max(0, int(usage.group(2)) - int(usage.group(1)))
    edges.append((kind, over, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
clean = content.strip() == "no congestion"
if not clean and not edges:
    sys.exit(f"{report}: no violation read")


def inside(area, x, y):
    return area[0] <= x <= area[2] and area[1] <= y <= area[3]


for name, area in (("die", None), ("sram_column", column), ("east_pair", east)):
    chosen = [edge for edge in edges if area is None or inside(area, edge[2], edge[3])]
    horizontal = sum(edge[1] for edge in chosen if edge[0] == "Horizontal")
    vertical = sum(edge[1] for edge in chosen if edge[0] == "Vertical")
    print(f"{name} congested_edges {len(chosen)} horizontal_overflow {horizontal} vertical_overflow {vertical}")
