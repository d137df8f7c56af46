"""Small PNG of a lane database with its registers coloured by unit, for the specification.

Usage: openroad -python -no_splash -exit scripts/lane_units_image.py DATABASE PNG WIDTH_PIXELS

Synthesis flattens the lane, so only flip-flops keep their unit's name. Other cells are
drawn grey, and fill and tap cells are left out. The tie cells that hold the unused scan
outputs of the RTL also carry a unit's name, so only sequential cells are coloured.
"""

import os
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from png import write_png  # noqa: E402

# Unit prefixes, first match wins, with the colour of each; the specification's legend
# follows this order.
UNITS = [
    ("u_fetch.u_input", (0, 170, 160)),
    ("u_fetch.u_prefetch", (40, 150, 200)),
    ("u_fetch.u_requests", (150, 80, 170)),
    ("u_fetch.u_heads", (60, 160, 60)),
    ("u_tree", (210, 40, 40)),
    ("u_group", (230, 200, 20)),
    ("u_output", (20, 20, 20)),
    ("u_control", (240, 120, 190)),
    ("u_fetch.u_bist", (240, 120, 190)),
]
COLOURS = {"background": (255, 255, 255), "cells": (200, 200, 200), "memories": (48, 100, 180),
           "pins": (210, 110, 20)}

if len(sys.argv) != 4:
    raise SystemExit(__doc__)
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
die = block.getDieArea()
width = int(sys.argv[3])
scale = width / die.dx()
height = int(die.dy() * scale) + 1
pixels = [[COLOURS["background"]] * width for _ in range(height)]


def fill(box, colour):
    x0 = max(0, int((box.xMin() - die.xMin()) * scale))
    x1 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y0 = max(0, int((box.yMin() - die.yMin()) * scale))
    y1 = min(height - 1, int((box.yMax() - die.yMin()) * scale))
    for y in range(y0, y1 + 1):
        row = pixels[height - 1 - y]
        for x in range(x0, x1 + 1):
            row[x] = colour


def unit_colour(inst):
    if inst.getMaster().isBlock() or not inst.getMaster().isSequential():
        return None
    for prefix, colour in UNITS:
        if inst.getName().startswith(prefix + "."):
            return colour
    return None


# Memories, then plain cells, then registers over them, pins last
instances = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(("FILLER", "TAPCELL"))]
registers = 0
for inst in instances:
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), COLOURS["memories"])
for inst in instances:
    if not inst.getMaster().isBlock() and unit_colour(inst) is None:
        fill(inst.getBBox(), COLOURS["cells"])
for inst in instances:
    colour = unit_colour(inst)
    if colour is not None:
        fill(inst.getBBox(), colour)
        registers += 1
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box, COLOURS["pins"])

if registers == 0:
    raise SystemExit(f"no flip-flop of {sys.argv[1]} carries a unit's name")
write_png(sys.argv[2], pixels)
print(f"{registers} flip-flops coloured by unit, {width} x {height} pixels")
