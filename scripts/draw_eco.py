#!/usr/bin/env python3
# Picture of an ECO's cells and nets

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import draw_layout

parser = argparse.ArgumentParser()
parser.add_argument("data", help="folder that scripts/eco_data.py wrote")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--title", default="ECO cells and touched nets")
args = parser.parse_args()
data = pathlib.Path(args.data)

# Read the cells and the nets
rows = [line.split("\t") for line in (data / "cells.tsv").read_text().splitlines()]
nets = [line.split("\t") for line in (data / "nets.tsv").read_text().splitlines()]
if not rows or rows[0][0] != "die":
    draw_layout.fail(f"{data / 'cells.tsv'} does not start with the die")
die = [float(value) for value in rows[0][2:]]

# Draw the block faint, then the touched nets and the ECO's cells over it
canvas = draw_layout.Canvas(draw_layout.UNITS_SCALE)
colours = {"cell": draw_layout.FAINT, "memory": 0x909090, "removed": 0xc0392b, "added": 0x1f77b4}
counts = {kind: 0 for kind in colours}
for kind in ("cell", "memory"):
    for row in rows[1:]:
        if row[0] == kind:
            canvas.box(kind, colours[kind], *(float(value) for value in row[2:]), hollow=kind == "memory")
            counts[kind] += 1
for name, *points in nets:
    x0, y0, x1, y1 = (float(value) for value in points)
    canvas.line("touched nets", 0x2ca02c, [(x0, y0), (x1, y1)], canvas.pixels(1))
for kind in ("removed", "added"):
    for row in rows[1:]:
        if row[0] == kind:
            x0, y0, x1, y1 = (float(value) for value in row[2:])
            # Mark each cell with a box of at least 3 pixels, so that it shows
            grow = max(0.0, canvas.pixels(3) - (x1 - x0)) / 2
            canvas.box(kind, colours[kind], x0 - grow, y0 - grow, x1 + grow, y1 + grow)
            counts[kind] += 1
draw_layout.draw_die(canvas, die)
names = {name for name, *unused in nets}
draw_layout.draw_title(canvas, die, [
    args.title,
    f"{counts['added']} cells added (blue), {counts['removed']} removed (red), {len(names)} nets routed again (green)",
])
canvas.render(pathlib.Path(args.picture))
